# the top's files that its own checks read; each may be set on its own, for example to check an earlier build
CHECK_TOP_RESULTS = $(TOP_RESULTS)
CHECK_TOP_REPORTS = $(TOP_REPORTS)
CHECK_TOP_STAGE = 7_eco
CHECK_DESIGN = designs/$(TOP).json
CHECK_TOP_SIGNOFF = build/signoff/$(TOP)
CHECK_PART_SIGNOFF = build/signoff/$(PART)
CHECKS_DIR = build/checks

# check names
CHECKS := signoff/checks
SIMULATE := $(ROOT)/tools/simulate.sh
export PYTHONDONTWRITEBYTECODE := 1
PART_CHECK_NAMES := scan-partition utilization-partition clock-tree-partition clock-slew-partition \
  topmetal2-spacing-partition crosstalk-delay-partition crosstalk-glitch-partition
TOP_CHECK_NAMES := scan-top reset-outputs reset-domains flat-timing utilization-top clock-tree-top clock-slew-top \
  analog-supply phy-keepout topmetal2-spacing antenna-edge crosstalk-delay crosstalk-glitch crosstalk-edges \
  comparator-mutant
CHECK_NAMES = $(PART_CHECK_NAMES) $(TOP_CHECK_NAMES)

.PHONY: signoff signoff-build checks $(addprefix check-,$(PART_CHECK_NAMES) $(TOP_CHECK_NAMES))

# both levels to their GDS; a stage reruns only where its inputs changed, so on a clean checkout this is the
# whole flow
signoff-build:
	$(MAKE) --no-print-directory partition-eco partition-views top-eco

# The partition is signed off before the top, whose levels check reads the partition's verdict. Every step
# runs, and the target fails at the end if one of them failed. A level whose run ends SIGNOFF OPEN (all that
# failed stands in signoff/pending) exits 0 but is not signed off: it is named as open, and the target fails
# too. The hand-off is made only from layouts that passed sign-off.
signed_off = grep -q '^ *"verdict": "PASS",$$' build/signoff/$(1)/report.json

signoff: signoff-build
	@failed=""; open=""; signed=0; \
	if signoff run -j $(THREADS) signoff/$(PART).toml; then \
	  $(call signed_off,$(PART)) || { open="$$open $(PART)"; signed=1; }; \
	else failed="$$failed $(PART)"; signed=1; fi; \
	$(MAKE) --no-print-directory signoff-tables || failed="$$failed tables"; \
	if signoff run -j $(THREADS) signoff/$(TOP).toml; then \
	  $(call signed_off,$(TOP)) || { open="$$open $(TOP)"; signed=1; }; \
	else failed="$$failed $(TOP)"; signed=1; fi; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory reset-trees || failed="$$failed reset-trees"; \
	$(MAKE) --no-print-directory eco-correlation || failed="$$failed eco-correlation"; \
	if [ $$signed = 0 ]; then $(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	else echo "signoff: a level is not signed off, so no hand-off is made"; failed="$$failed handoff"; fi; \
	if [ -n "$$open" ]; then echo "signoff: OPEN$$open (items on signoff/pending failed; not signed off)"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS $(PART) and $(TOP), their own checks and the hand-off"

# own checks on what is built, of both levels
checks:
	@mkdir -p $(CHECKS_DIR); failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS $(words $(CHECK_NAMES)) checks"

# inputs
KIT_SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
PART_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(PART_SRAM).lef $(SRAM_DIR)/lef/$(LOOKUP_SRAM).lef \
  views/dphy_rx.lef $(TOP_VIEWS)/column_partition.lef
CHECK_SLOW_LIBS := $(SLOW_CELLS) $(SRAM_DIR)/lib/$(PART_SRAM)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(LOOKUP_SRAM)_slow_1p08V_125C.lib views/dphy_rx_slow_1p08V_125C.lib
CHECK_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(PART_SRAM)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(LOOKUP_SRAM)_fast_1p32V_m55C.lib \
  views/dphy_rx_fast_1p32V_m40C.lib
PART_CORE := $(shell sed -n 's/^export CORE_AREA *= *//p' flow/partition/config.mk)
TOP_CORE := $(shell sed -n 's/^export CORE_AREA *= *//p' flow/top/config.mk)
lef_options = $(addprefix --lef ,$(CHECK_LEFS))
modes_of = --mode func=constraints/$(1).func.sdc --mode shift=constraints/$(1).shift.sdc
corners = --libs "slow=$(CHECK_SLOW_LIBS)" --libs "fast=$(CHECK_FAST_LIBS)"
top_corners = --libs "slow=$(CHECK_SLOW_LIBS) $(TOP_VIEWS)/column_partition_slow.lib" \
  --libs "fast=$(CHECK_FAST_LIBS) $(TOP_VIEWS)/column_partition_fast.lib"
top_layout = $(CHECK_TOP_RESULTS)/$(CHECK_TOP_STAGE)

# scan shift through every chain
# The top is simulated with the partition's netlist in each of its instances, so its chains run through them.
check-scan-partition:
	THREADS=$(THREADS) python3 $(CHECKS)/scan_shift.py --netlist $(PART_RESULTS)/7_eco.v --top $(PART) \
	  $(addprefix --model ,$(KIT_SRAM_MODELS)) --clock clk_core --hold rst_core_n=1 --hold scan_en=1 \
	  --hold scan_mode=1 --work $(CHECKS_DIR)/scan/$(PART) --simulate $(SIMULATE)

check-scan-top:
	THREADS=$(THREADS) python3 $(CHECKS)/scan_shift.py --netlist $(top_layout).v --top $(TOP) \
	  --block $(PART_RESULTS)/7_eco.v $(addprefix --model ,rtl/top/dphy_rx.sv $(KIT_SRAM_MODELS)) \
	  --clock clk_core --clock clk_apb --clock clk_scan --hold rst_core_n=1 --hold rst_phy_n=1 \
	  --hold rst_apb_n=1 --hold scan_en=1 --hold scan_mode=1 --work $(CHECKS_DIR)/scan/$(TOP) \
	  --simulate $(SIMULATE)

# four-state simulation of the top RTL through its resets
check-reset-outputs:
	THREADS=$(THREADS) python3 $(CHECKS)/reset_outputs.py --design $(CHECK_DESIGN) \
	  --work $(CHECKS_DIR)/reset_outputs --simulate $(SIMULATE)

# registers that load from a flop which another domain's reset clears at once, on the top RTL
# The partition has the core reset alone, so only the top is checked.
check-reset-domains:
	python3 $(CHECKS)/reset_domains.py --design $(CHECK_DESIGN) --domain clk_core=rst_core_n \
	  --domain clk_apb=rst_apb_n --domain u_dphy.byte_clk=rst_phy_n --hold scan_mode=0 --hold scan_en=0 \
	  --macro 'RM_IHPSG13_*=A_CLK' --macro dphy_rx=byte_clk --work $(CHECKS_DIR)/reset_domains

# flat timing of both levels with their parasitics, with the hold margin that a metal-only fix needs
check-flat-timing:
	python3 $(CHECKS)/flat_timing.py --top $(TOP) --top-results $(CHECK_TOP_RESULTS) --stage $(CHECK_TOP_STAGE) \
	  --top-signoff $(CHECK_TOP_SIGNOFF) --block $(PART) --block-results $(PART_RESULTS) --block-stage 7_eco \
	  --block-signoff $(CHECK_PART_SIGNOFF) $(call modes_of,$(TOP)) $(corners) --work $(CHECKS_DIR)/flat \
	  --pnr "$(PNR)" --hold-margin 0.05

# setup and hold with the coupling capacitance read early as ground and late doubled, flat across both levels
# and on the partition alone, at the typical corner too
# The top's func mode leaves scan_en free, so that its tree and its budget into the partitions are timed.
CHECK_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(PART_SRAM)_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(LOOKUP_SRAM)_typ_1p20V_25C.lib views/dphy_rx_typ_1p20V_25C.lib
crosstalk_corners = --libs "slow=$(CHECK_SLOW_LIBS)" --libs "typ=$(CHECK_TYP_LIBS)" --libs "fast=$(CHECK_FAST_LIBS)"
crosstalk_part_corners = --libs "slow=$(SLOW_CELLS) $(SRAM_DIR)/lib/$(PART_SRAM)_slow_1p08V_125C.lib" \
  --libs "typ=$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(PART_SRAM)_typ_1p20V_25C.lib" \
  --libs "fast=$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(PART_SRAM)_fast_1p32V_m55C.lib"

.PHONY: check-crosstalk-delay check-crosstalk-delay-partition
check-crosstalk-delay:
	python3 $(CHECKS)/crosstalk_delay.py --top $(TOP) --top-results $(CHECK_TOP_RESULTS) --stage $(CHECK_TOP_STAGE) \
	  --top-signoff $(CHECK_TOP_SIGNOFF) --block $(PART) --block-results $(PART_RESULTS) --block-stage 7_eco \
	  --block-signoff $(CHECK_PART_SIGNOFF) $(call modes_of,$(TOP)) --free-scan-enable func $(crosstalk_corners) \
	  --work $(CHECKS_DIR)/crosstalk_delay/$(TOP) --pnr "$(PNR)"

check-crosstalk-delay-partition:
	python3 $(CHECKS)/crosstalk_delay.py --top $(PART) --top-results $(PART_RESULTS) --stage 7_eco \
	  --top-signoff $(CHECK_PART_SIGNOFF) $(call modes_of,$(PART)) $(crosstalk_part_corners) \
	  --work $(CHECKS_DIR)/crosstalk_delay/$(PART) --pnr "$(PNR)"

ANALOG_PORTS := dphy_clk_p dphy_clk_n dphy_d0_p dphy_d0_n dphy_d1_p dphy_d1_n

# crosstalk glitch on quiet nets at the fast corner, the top with its partition copies flat and the partition alone
# The D-PHY lane ports go straight to the receiver's analog inputs, so they are held to carry no coupling at all.
.PHONY: check-crosstalk-glitch check-crosstalk-glitch-partition
check-crosstalk-glitch:
	python3 $(CHECKS)/crosstalk_glitch.py --top $(TOP) --top-results $(CHECK_TOP_RESULTS) --stage $(CHECK_TOP_STAGE) \
	  --top-signoff $(CHECK_TOP_SIGNOFF) --block $(PART) --block-results $(PART_RESULTS) --block-stage 7_eco \
	  --block-signoff $(CHECK_PART_SIGNOFF) $(call modes_of,$(TOP)) --libs $(CHECK_FAST_LIBS) \
	  --analog $(ANALOG_PORTS) \
	  --work $(CHECKS_DIR)/crosstalk_glitch/$(TOP) --pnr "$(PNR)"

check-crosstalk-glitch-partition:
	python3 $(CHECKS)/crosstalk_glitch.py --top $(PART) --top-results $(PART_RESULTS) --stage 7_eco \
	  --top-signoff $(CHECK_PART_SIGNOFF) $(call modes_of,$(PART)) --libs $(CHECK_FAST_LIBS) \
	  --work $(CHECKS_DIR)/crosstalk_glitch/$(PART) --pnr "$(PNR)"

# Bound on the coupling between top wires beside a partition's outline and the partition's wires inside it, which
# neither level's extraction sees (report only), with the extraction rules that sign-off uses.
.PHONY: check-crosstalk-edges
check-crosstalk-edges:
	python3 $(CHECKS)/crosstalk_edges.py --def $(top_layout).def --block $(PART) --block-def $(PART_RESULTS)/7_eco.def \
	  --lef $(TECH_LEF) --rules $(KIT)/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# measurements on the final layouts
check-utilization-partition:
	python3 $(CHECKS)/utilization.py --def $(PART_RESULTS)/7_eco.def $(lef_options) --core $(PART_CORE)

check-utilization-top:
	python3 $(CHECKS)/utilization.py --def $(top_layout).def $(lef_options) --core $(TOP_CORE) \
	  --block $(PART)=$(PART_RESULTS)/7_eco.def

check-clock-tree-partition:
	python3 $(CHECKS)/clock_tree.py --name $(PART) --results $(PART_RESULTS) --stage 7_eco \
	  --signoff $(CHECK_PART_SIGNOFF) $(lef_options) $(call modes_of,$(PART)) $(corners) \
	  --work $(CHECKS_DIR)/clock_tree --pnr "$(PNR)"

check-clock-tree-top:
	python3 $(CHECKS)/clock_tree.py --name $(TOP) --results $(CHECK_TOP_RESULTS) --stage $(CHECK_TOP_STAGE) \
	  --signoff $(CHECK_TOP_SIGNOFF) $(lef_options) $(call modes_of,$(TOP)) $(top_corners) \
	  --work $(CHECKS_DIR)/clock_tree --pnr "$(PNR)"

# clock-tree slew, where an SDC limits it on clock paths
check-clock-slew-partition:
	python3 $(CHECKS)/clock_slew.py --name $(PART) --results $(PART_RESULTS) --stage 7_eco \
	  --signoff $(CHECK_PART_SIGNOFF) $(lef_options) $(call modes_of,$(PART)) $(corners) \
	  --work $(CHECKS_DIR)/clock_slew --pnr "$(PNR)"

check-clock-slew-top:
	python3 $(CHECKS)/clock_slew.py --name $(TOP) --results $(CHECK_TOP_RESULTS) --stage $(CHECK_TOP_STAGE) \
	  --signoff $(CHECK_TOP_SIGNOFF) $(lef_options) $(call modes_of,$(TOP)) $(top_corners) \
	  --work $(CHECKS_DIR)/clock_slew --pnr "$(PNR)"

# The receiver draws 12 mA from 1.2 V, and the drops of VDDA and VSSA together stay within 2%.
check-analog-supply:
	python3 $(CHECKS)/analog_supply.py --def $(top_layout).def $(lef_options) --net VDDA --net VSSA \
	  --instance u_dphy --current-ma 12 --volts 1.2 --limit-pct 2

check-phy-keepout:
	python3 $(CHECKS)/phy_keepout.py --def $(top_layout).def $(lef_options) --instance u_dphy --halo-um 25

check-topmetal2-spacing-partition:
	python3 $(CHECKS)/topmetal2_spacing.py --def $(PART_RESULTS)/7_eco.def $(lef_options)

check-topmetal2-spacing:
	python3 $(CHECKS)/topmetal2_spacing.py --def $(top_layout).def $(lef_options)

# antenna ratios across the partitions' edges
check-antenna-edge:
	python3 $(CHECKS)/antenna_edge.py --gds $(top_layout).gds --topcell $(TOP) --def $(top_layout).def \
	  --block $(PART) --block-def $(PART_RESULTS)/7_eco.def --deck $(KIT)/libs.tech/klayout/tech/drc/rule_decks/antenna.drc \
	  --work $(CHECKS_DIR)/antenna_edge --threads $(THREADS)

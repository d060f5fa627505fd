# releases of the top
# Release 1.2 is a metal-only ECO on the routed top of release 1.1. The partition is the same in both, so its
# files, sign-off and own checks stand for both releases, and only the top's checks take a release's files.
# Every top check, the reset trees and the hand-off follow RELEASE (make checks RELEASE=1p2).
RELEASE := 1p1

RELEASE_LABEL_1p1 := 1.1
RELEASE_DIR_1p1 := build/$(TOP)
RELEASE_STAGE_1p1 := 7_eco
RELEASE_DESIGN_1p1 := designs/$(TOP).json
RELEASE_CONFIG_1p1 := $(TOP)
RELEASE_BUILD_1p1 := top-eco
RELEASE_CHECKS_1p1 := build/checks
RELEASE_HANDOFF_1p1 := build/handoff
RELEASE_SPARE_TABLE_1p1 := doc/spare_cells.csv

RELEASE_LABEL_1p2 := 1.2
RELEASE_DIR_1p2 := build/$(TOP)_1p2
RELEASE_STAGE_1p2 := 8_metal_eco
RELEASE_DESIGN_1p2 := $(RELEASE_DIR_1p2)/src/designs/$(TOP).json
RELEASE_CONFIG_1p2 := $(TOP)_1p2
RELEASE_BUILD_1p2 := top-metal-eco
RELEASE_CHECKS_1p2 := build/checks_1p2
RELEASE_HANDOFF_1p2 := build/handoff_1p2
RELEASE_SPARE_TABLE_1p2 := doc/spare_cells_1p2.csv
RELEASE_CHANGED_LAYERS_1p2 := $(RELEASE_DIR_1p2)/reports/changed_layers.txt
RELEASE_SPARES_USED_1p2 := $(RELEASE_DIR_1p2)/reports/spares_used.txt

$(if $(RELEASE_STAGE_$(RELEASE)),,$(error RELEASE is 1p1 or 1p2, not $(RELEASE)))

# the top's files that its own checks read; each may be set on its own
CHECK_TOP_RESULTS = $(RELEASE_DIR_$(RELEASE))/results
CHECK_TOP_REPORTS = $(RELEASE_DIR_$(RELEASE))/reports
CHECK_TOP_STAGE = $(RELEASE_STAGE_$(RELEASE))
CHECK_DESIGN = $(RELEASE_DESIGN_$(RELEASE))
CHECK_TOP_SIGNOFF = build/signoff/$(RELEASE_CONFIG_$(RELEASE))
CHECK_PART_SIGNOFF = build/signoff/$(PART)
CHECKS_DIR = $(RELEASE_CHECKS_$(RELEASE))
CHECK_SOURCES = $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(CHECK_DESIGN)))))

# check names
CHECKS := signoff/checks
SIMULATE := $(ROOT)/tools/simulate.sh
export PYTHONDONTWRITEBYTECODE := 1
PART_CHECK_NAMES := scan-partition utilization-partition clock-tree-partition clock-slew-partition \
  topmetal2-spacing-partition
TOP_CHECK_NAMES := scan-top reset-outputs flat-timing utilization-top clock-tree-top clock-slew-top analog-supply \
  phy-keepout topmetal2-spacing antenna-edge
RELEASE_CHECK_NAMES_1p1 := $(PART_CHECK_NAMES) $(TOP_CHECK_NAMES)
RELEASE_CHECK_NAMES_1p2 := $(TOP_CHECK_NAMES)
CHECK_NAMES = $(RELEASE_CHECK_NAMES_$(RELEASE))

.PHONY: signoff signoff-build checks $(addprefix check-,$(PART_CHECK_NAMES) $(TOP_CHECK_NAMES))

# Release 1.1 is built to its GDS first. A stage reruns only where its inputs changed, so on a clean checkout
# this is the whole flow.
signoff-build:
	$(MAKE) --no-print-directory partition-eco partition-views top-eco

# one release's top: the tables that its sign-off compares, its sign-off and its own checks
# The shell variable top is set to 1 where the release was not built or failed sign-off, and each failed step
# is added to failed.
define signoff_release
echo "signoff: release $(RELEASE_LABEL_$(1))"; \
$(MAKE) --no-print-directory signoff-tables RELEASE=$(1) || failed="$$failed tables-$(1)"; \
signoff run -j $(THREADS) signoff/$(RELEASE_CONFIG_$(1)).toml || { failed="$$failed $(RELEASE_CONFIG_$(1))"; top=1; }; \
$(MAKE) --no-print-directory checks RELEASE=$(1) || failed="$$failed checks-$(1)"
endef

# a release's hand-off, made only where the partition and the release's top passed sign-off
define handoff_release
if [ $$part = 0 ] && [ $$top = 0 ]; then \
  $(MAKE) --no-print-directory handoff RELEASE=$(1) || failed="$$failed handoff-$(1)"; \
else echo "signoff: release $(RELEASE_LABEL_$(1)) failed sign-off or was not built, so it gets no hand-off"; \
  failed="$$failed handoff-$(1)"; fi
endef

# Release 1.2 is built from the partition and the top of 1.1. A failed 1.2 build leaves 1.1 to go on, and its
# own sign-off is then not run, since older 1.2 files may still stand in its folder. The partition is signed
# off before either top, whose levels check reads the partition's verdict. Every step runs, and the target
# fails at the end if one of them failed.
signoff: signoff-build
	@failed=""; part=0; build=0; \
	$(MAKE) --no-print-directory eco-sources $(RELEASE_BUILD_1p2) || { failed="$$failed build-1p2"; build=1; }; \
	signoff run -j $(THREADS) signoff/$(PART).toml || { failed="$$failed $(PART)"; part=1; }; \
	top=0; $(call signoff_release,1p1); $(call handoff_release,1p1); \
	top=$$build; \
	if [ $$build = 0 ]; then $(call signoff_release,1p2); \
	else echo "signoff: release 1.2 was not built, so it is not signed off"; fi; \
	$(call handoff_release,1p2); \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS $(PART), releases 1.1 and 1.2 with their own checks and hand-offs"

# own checks on what is built, of the partition and the top of release 1.1, or of the top of release 1.2
checks:
	@mkdir -p $(CHECKS_DIR); failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL release $(RELEASE_LABEL_$(RELEASE)):$$failed"; exit 1; fi; \
	echo "checks: PASS $(words $(CHECK_NAMES)) checks of release $(RELEASE_LABEL_$(RELEASE))"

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
	  --block $(PART_RESULTS)/7_eco.v $(addprefix --model ,$(CHECK_SOURCES)/rtl/top/dphy_rx.sv $(KIT_SRAM_MODELS)) \
	  --clock clk_core --clock clk_apb --clock clk_scan --hold rst_core_n=1 --hold rst_phy_n=1 \
	  --hold rst_apb_n=1 --hold scan_en=1 --hold scan_mode=1 --work $(CHECKS_DIR)/scan/$(TOP) \
	  --simulate $(SIMULATE)

# four-state simulation of the top RTL through its resets
check-reset-outputs:
	THREADS=$(THREADS) python3 $(CHECKS)/reset_outputs.py --design $(CHECK_DESIGN) \
	  --work $(CHECKS_DIR)/reset_outputs --simulate $(SIMULATE)

# flat timing of both levels with their parasitics, with the hold margin that a metal-only fix needs
check-flat-timing:
	python3 $(CHECKS)/flat_timing.py --top $(TOP) --top-results $(CHECK_TOP_RESULTS) --stage $(CHECK_TOP_STAGE) \
	  --top-signoff $(CHECK_TOP_SIGNOFF) --block $(PART) --block-results $(PART_RESULTS) --block-stage 7_eco \
	  --block-signoff $(CHECK_PART_SIGNOFF) $(call modes_of,$(TOP)) $(corners) --work $(CHECKS_DIR)/flat \
	  --pnr "$(PNR)" --hold-margin 0.05

# crosstalk glitch on quiet nets at the fast corner, the top with its partition copies flat and the partition alone
# The D-PHY lane ports go straight to the receiver's analog inputs, so they are held to carry no coupling at all.
.PHONY: check-crosstalk-glitch check-crosstalk-glitch-partition
check-crosstalk-glitch:
	python3 $(CHECKS)/crosstalk_glitch.py --top $(TOP) --top-results $(CHECK_TOP_RESULTS) --stage $(CHECK_TOP_STAGE) \
	  --top-signoff $(CHECK_TOP_SIGNOFF) --block $(PART) --block-results $(PART_RESULTS) --block-stage 7_eco \
	  --block-signoff $(CHECK_PART_SIGNOFF) $(call modes_of,$(TOP)) --libs $(CHECK_FAST_LIBS) \
	  --analog dphy_clk_p dphy_clk_n dphy_d0_p dphy_d0_n dphy_d1_p dphy_d1_n \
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

ECO_SCRIPT := $(ROOT)/flow/eco/eco.tcl
ECO_SETUP_MARGIN := 0.0
# The round acts on hold under the release's sign-off margin of 0.05 ns, and pads every end under 0.06 ns.
# The extra 10 ps covers the change that sign-off's extraction of the rerouted nets brings.
ECO_HOLD_MARGIN := 0.05
ECO_HOLD_TARGET := 0.06
# the router's own options that keep an ECO small come from tools/tools.mk
ECO_REPAIR_OPTIONS ?=
config_value = $(shell sed -n 's/^export $(2) *= *//p' $(1))

.PHONY: partition-eco top-eco
partition-eco: $(PART_STAMPS)/eco.done
top-eco: $(TOP_STAMPS)/eco.done

# outputs, for rules that name the files
$(foreach kind,odb def v gds spef,$(PART_RESULTS)/7_eco.$(kind)): $(PART_STAMPS)/eco.done
	@test -f $@
$(foreach kind,odb def v gds spef,$(TOP_RESULTS)/7_eco.$(kind)): $(TOP_STAMPS)/eco.done
	@test -f $@

# sign-off's parasitics of a level's layout
# The level's configuration is copied with [files] pointed at the DEF, and with the level's folder in place
# of build/NAME, so that a copy of a level elsewhere reads its own files.
define eco_parasitics
sed -e 's|build/$(ECO_LEVEL)/|$(ECO_DIR)/|g' -e "/^\[files\]/,/^\[/s|^def = .*|def = \"$(1)\"|" \
  signoff/$(ECO_LEVEL).toml > $(ECO_DIR)/eco/$(ECO_LEVEL).toml && \
  signoff run $(ECO_DIR)/eco/$(ECO_LEVEL).toml --only parasitics --out $(2) -j $(THREADS) >> $(ECO_LOG) 2>&1
endef

# nets that come near their crosstalk glitch bar on the final layout, as the glitch check figures them, which the
# round routes again at twice the spacing
ECO_SPACING_SHARE := 0.8
ECO_NEW_NET_SPAN := 100
ECO_GLITCH_FILES := signoff/checks/crosstalk_glitch.py signoff/checks/crosstalk_glitch.tcl signoff/checks/flat_timing.py \
  flow/eco/spaced_nets.py
define eco_glitch
rm -rf $(ECO_DIR)/eco/glitch $(ECO_DIR)/eco/spaced_nets.txt; \
python3 $(CHECKS)/crosstalk_glitch.py $(ECO_GLITCH_ARGS) --stage $(1) --top-signoff $(2) --work $(ECO_DIR)/eco/glitch \
  --pnr "$(PNR)" >> $(ECO_LOG) 2>&1; \
python3 flow/eco/spaced_nets.py --share $(ECO_SPACING_SHARE) $(ECO_GLITCH_OWN) --out $(ECO_DIR)/eco/spaced_nets.txt \
  $(ECO_DIR)/eco/glitch/glitch_func.csv $(ECO_DIR)/eco/glitch/glitch_shift.csv >> $(ECO_LOG)
endef

# one ECO round, or with 0 as the repair flag a report of the figures alone
define eco_round
ECO_ODB=$(1) ECO_SLOW_SPEF=$(2)/parasitics/slow_1p08V_125C.spef ECO_FAST_SPEF=$(2)/parasitics/fast_1p32V_m40C.spef \
  ECO_TYP_SPEF=$(2)/parasitics/typ_1p20V_25C.spef ECO_REPAIR=$(3) ECO_STATUS=$(4) \
  ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" ECO_TYP_LIBS="$(ECO_TYP_LIBS)" \
  ECO_SDC=constraints/$(ECO_LEVEL).func.sdc ECO_SHIFT_SDC=constraints/$(ECO_LEVEL).shift.sdc \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
  ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" ECO_SPACED_NETS=$(ECO_DIR)/eco/spaced_nets.txt \
  ECO_NEW_NET_SPAN=$(ECO_NEW_NET_SPAN) \
  ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) \
  MIN_ROUTING_LAYER=$(call config_value,$(ECO_CONFIG),MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call config_value,$(ECO_CONFIG),MAX_ROUTING_LAYER) \
  ECO_FILL_CELLS="$(call config_value,$(ECO_CONFIG),FILL_CELLS)" ECO_DROP_OBSTRUCTIONS=$(ECO_DROP_OBSTRUCTIONS) \
  ECO_DRC_REPORT=$(ECO_DIR)/reports/7_eco_drc.rpt ECO_OUTPUT=$(ECO_DIR)/results/$(if $(5),$(5),7_eco) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR) $(ECO_SCRIPT) >> $(ECO_LOG) 2>&1
endef

# The round reads sign-off's parasitics of the final layout. Where it finds nothing to repair, the final
# files are copied unchanged.
# A round routes the nets near their glitch bar again at twice the spacing, then repairs setup, hold and the
# electrical limits on the spaced layout's parasitics, since the router moves neighbouring wires to make room.
# Rounds go on, each judged on the last one's parasitics, until one finds nothing to do, up to three.
define eco_start
@mkdir -p $(ECO_DIR)/eco $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/excerpts
@rm -rf $(ECO_DIR)/eco/status* $(ECO_DIR)/eco/signoff_round* $(ECO_DIR)/results/7_eco.* $(ECO_DIR)/results/7_0_round*
@echo "eco: sign-off parasitics of $(ECO_DIR)/results/6_final.def" > $(ECO_LOG)
$(call eco_parasitics,$(ECO_DIR)/results/6_final.def,$(ECO_DIR)/eco/signoff)
@base=6_final; signoff=$(ECO_DIR)/eco/signoff; \
for round in 1 2 3; do \
  echo "eco: round $$round on $$base" >> $(ECO_LOG); \
  $(call eco_glitch,$$base,$$signoff) || exit 1; \
  spaced=0; \
  if [ -s $(ECO_DIR)/eco/spaced_nets.txt ]; then \
    $(call eco_round,$(ECO_DIR)/results/$$base.odb,$$signoff,spacing,$(ECO_DIR)/eco/status_spacing$$round,7_0_round$${round}_spaced) \
      || exit 1; \
    if grep -qx changed $(ECO_DIR)/eco/status_spacing$$round; then \
      spaced=1; base=7_0_round$${round}_spaced; signoff=$(ECO_DIR)/eco/signoff_round$${round}_spaced; \
      echo "eco: sign-off parasitics of $(ECO_DIR)/results/$$base.def" >> $(ECO_LOG); \
      $(call eco_parasitics,$(ECO_DIR)/results/$$base.def,$$signoff) || exit 1; \
    fi; \
  fi; \
  $(call eco_round,$(ECO_DIR)/results/$$base.odb,$$signoff,1,$(ECO_DIR)/eco/status_repair$$round,7_0_round$${round}_repaired) \
    || exit 1; \
  if grep -qx changed $(ECO_DIR)/eco/status_repair$$round; then \
    base=7_0_round$${round}_repaired; signoff=$(ECO_DIR)/eco/signoff_round$${round}_repaired; \
    echo "eco: sign-off parasitics of $(ECO_DIR)/results/$$base.def" >> $(ECO_LOG); \
    $(call eco_parasitics,$(ECO_DIR)/results/$$base.def,$$signoff) || exit 1; \
  elif [ $$spaced = 0 ]; then \
    break; \
  fi; \
done; \
if [ $$base = 6_final ]; then \
  for kind in odb def v gds; do cp $(ECO_DIR)/results/6_final.$$kind $(ECO_DIR)/results/7_eco.$$kind; done; \
  cp $(ECO_DIR)/results/6_final_rcx.spef $(ECO_DIR)/results/7_eco.spef; \
  echo unchanged > $(ECO_DIR)/eco/status; \
  echo "eco: 7_eco.odb, .def, .v and .gds are copies of 6_final, 7_eco.spef of its final extraction" >> $(ECO_LOG); \
else \
  for kind in odb def v; do cp $(ECO_DIR)/results/$$base.$$kind $(ECO_DIR)/results/7_eco.$$kind; done; \
  echo changed > $(ECO_DIR)/eco/status; \
  echo "eco: 7_eco.odb, .def and .v are copies of $$base" >> $(ECO_LOG); \
fi
endef

# A changed layout is extracted again, as the final layout is (7_eco.spef), and by sign-off, whose figures are
# read once more. Misses that the round left are logged and left to sign-off.
define eco_finish
@if grep -qx changed $(ECO_DIR)/eco/status; then \
  RCX_LEFS="$(ECO_LEFS)" RCX_DEF=$(ECO_DIR)/results/7_eco.def RCX_SPEF=$(ECO_DIR)/results/7_eco.spef \
    RCX_RULES=$(RCX_RULES) TECH_LEF=$(TECH_LEF) openroad -no_init -no_splash -threads $(THREADS) -exit \
    $(SCRIPTS)/final_rcx.tcl >> $(ECO_LOG) 2>&1 && \
  echo "eco: sign-off parasitics of $(ECO_DIR)/results/7_eco.def" >> $(ECO_LOG) && \
  $(call eco_parasitics,$(ECO_DIR)/results/7_eco.def,$(ECO_DIR)/eco/signoff_after) && \
  $(call eco_round,$(ECO_DIR)/results/7_eco.odb,$(ECO_DIR)/eco/signoff_after,0,$(ECO_DIR)/eco/status_after); \
fi
@grep -h -E '^eco:|^Found [0-9]+ (partially )?unannotated' $(ECO_LOG) > $(ECO_DIR)/excerpts/eco.log
@grep -h -E '^\[(WARNING|ERROR)|^(Error|Warning):|^SIGNOFF|^(PASS|FAIL) ' $(ECO_LOG) | sort | uniq -c | sort -rn | \
  head -50 >> $(ECO_DIR)/excerpts/eco.log || true
@cat $(ECO_DIR)/excerpts/eco.log
endef

# column_partition
$(PART_STAMPS)/eco.%: ECO_LEVEL := $(PART)
$(PART_STAMPS)/eco.%: ECO_DIR := $(PART_DIR)
$(PART_STAMPS)/eco.%: ECO_LOG := $(PART_LOGS)/7_eco.log
$(PART_STAMPS)/eco.%: ECO_CONFIG := $(PART_CONFIG)
$(PART_STAMPS)/eco.%: ECO_LEFS = $(PART_LEFS)
$(PART_STAMPS)/eco.%: ECO_ROUTE_TCL := $(PART_FLOW)/fastroute.tcl
$(PART_STAMPS)/eco.%: ECO_DROP_OBSTRUCTIONS := 0
$(PART_STAMPS)/eco.%: ECO_GLITCH_ARGS = --top $(PART) --top-results $(PART_RESULTS) $(call modes_of,$(PART)) \
  --libs $(CHECK_FAST_LIBS)
$(PART_STAMPS)/eco.%: ECO_GLITCH_OWN :=
$(PART_STAMPS)/eco.%: ECO_SLOW_LIBS := $(PART_LIBS)
$(PART_STAMPS)/eco.%: ECO_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PART_SRAM_LIB)_fast_1p32V_m55C.lib
$(PART_STAMPS)/eco.%: ECO_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PART_SRAM_LIB)_typ_1p20V_25C.lib

$(PART_STAMPS)/eco.hash: $(PART_STAMPS)/extract.done FORCE
	$(call stamp,$(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final_rcx.spef $(PART_SDC) constraints/$(PART).shift.sdc \
	  $(ECO_SCRIPT) $(SCRIPTS)/via_resistance.tcl $(PART_FLOW)/fastroute.tcl $(ECO_GLITCH_FILES),$(ECO_SPACING_SHARE) $(ECO_NEW_NET_SPAN) $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(ECO_TYP_LIBS) $(ECO_SETUP_MARGIN) \
	  $(ECO_HOLD_MARGIN) $(ECO_HOLD_TARGET) $(ECO_REPAIR_OPTIONS))

# the flow's GDS step, pointed at a folder whose 6_final.def is the changed layout
$(PART_STAMPS)/eco.done: $(PART_STAMPS)/eco.hash
	$(eco_start)
	@if grep -qx changed $(PART_DIR)/eco/status; then \
	  mkdir -p $(PART_DIR)/eco/gds && cp $(PART_RESULTS)/7_eco.def $(PART_DIR)/eco/gds/6_final.def && \
	  $(PART_ORFS) RESULTS_DIR=$(ROOT)/$(PART_DIR)/eco/gds LOG_DIR=$(ROOT)/$(PART_DIR)/eco/gds \
	    OBJECTS_DIR=$(ROOT)/$(PART_DIR)/eco/objects do-gds > $(PART_LOGS)/7_eco_gds.log 2>&1 && \
	  cp $(PART_DIR)/eco/gds/6_final.gds $(PART_RESULTS)/7_eco.gds; \
	fi
	$(eco_finish)
	@touch $@

# pyrenees_tcon
$(TOP_STAMPS)/eco.%: ECO_LEVEL := $(TOP)
$(TOP_STAMPS)/eco.%: ECO_DIR := $(TOP_DIR)
$(TOP_STAMPS)/eco.%: ECO_LOG := $(TOP_LOGS)/7_eco.log
$(TOP_STAMPS)/eco.%: ECO_CONFIG := $(TOP_CONFIG)
$(TOP_STAMPS)/eco.%: ECO_LEFS = $(TOP_LEFS)
$(TOP_STAMPS)/eco.%: ECO_ROUTE_TCL := $(TOP_FLOW)/fastroute.tcl
$(TOP_STAMPS)/eco.%: ECO_DROP_OBSTRUCTIONS := 1
# The top's nets are figured with the partitions read flat, and the partitions' own nets are left to their ECO.
$(TOP_STAMPS)/eco.%: ECO_GLITCH_ARGS = --top $(TOP) --top-results $(TOP_RESULTS) \
  --block $(PART) --block-results $(PART_RESULTS) --block-stage 7_eco \
  --block-signoff $(PART_DIR)/eco/signoff_after $(call modes_of,$(TOP)) --libs $(CHECK_FAST_LIBS) \
  --analog $(ANALOG_PORTS)
$(TOP_STAMPS)/eco.%: ECO_GLITCH_OWN := --own-only
$(TOP_STAMPS)/eco.%: ECO_SLOW_LIBS = $(TOP_LIBS)
$(TOP_STAMPS)/eco.%: ECO_FAST_LIBS = $(TOP_FAST_LIBS)
$(TOP_STAMPS)/eco.%: ECO_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  views/dphy_rx_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(LOOKUP_SRAM)_typ_1p20V_25C.lib \
  $(TOP_VIEWS)/column_partition_typ.lib

$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/extract.done $(TOP_RESULTS)/6_final.gds FORCE
	$(call stamp,$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final_rcx.spef $(TOP_SDC) constraints/$(TOP).shift.sdc \
	  $(ECO_SCRIPT) $(SCRIPTS)/via_resistance.tcl $(TOP_FLOW)/fastroute.tcl $(ECO_GLITCH_FILES) $(PART_RESULTS)/7_eco.def \
	  $(PART_RESULTS)/7_eco.spef $(TOP_VIEWS)/column_partition_slow.lib \
	  $(TOP_VIEWS)/column_partition_fast.lib $(TOP_VIEWS)/column_partition_typ.lib,$(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) \
	  $(ECO_TYP_LIBS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_TARGET) $(ECO_REPAIR_OPTIONS) $(ECO_SPACING_SHARE) $(ECO_NEW_NET_SPAN))

# the top's own GDS step and partition merge, as for its final layout
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash
	$(eco_start)
	@if grep -qx changed $(TOP_DIR)/eco/status; then \
	  mkdir -p $(TOP_DIR)/eco/gds && cp $(TOP_RESULTS)/7_eco.def $(TOP_DIR)/eco/gds/6_final.def && \
	  $(TOP_ORFS) RESULTS_DIR=$(ROOT)/$(TOP_DIR)/eco/gds LOG_DIR=$(ROOT)/$(TOP_DIR)/eco/gds \
	    OBJECTS_DIR=$(ROOT)/$(TOP_DIR)/eco/objects ADDITIONAL_GDS="$(SRAM_DIR)/gds/$(LOOKUP_SRAM).gds" \
	    GDS_ALLOW_EMPTY='column_partition|$(EMPTY_CELLS)' do-gds > $(TOP_LOGS)/7_eco_gds.log 2>&1 && \
	  klayout -b -r $(SCRIPTS)/merge_block_gds.py -rd top_gds=$(TOP_DIR)/eco/gds/6_final.gds \
	    -rd block_gds=$(PART_GDS) -rd block=column_partition -rd output=$(TOP_RESULTS)/7_eco.gds \
	    >> $(TOP_LOGS)/7_eco_gds.log 2>&1; \
	fi
	$(eco_finish)
	@touch $@

# the ECO stage's final slacks on sign-off's parasitics, against sign-off's own figures on the same layout
# One corner and one mode a session, as sign-off times them (flow/eco/correlation.tcl). These targets read what
# is built and build nothing, so they stay out of the stages' stamps. A layout that the stage left unchanged is
# a copy of 6_final, whose sign-off parasitics the stage extracted first.
CORRELATION_DIR = build/correlation
CORRELATION_PART_SIGNOFF = build/signoff/$(PART)
CORRELATION_TOP_SIGNOFF = build/signoff/$(TOP)
CORRELATION_BAR := 0.020

correlation_parasitics = $(1)/eco/$(if $(shell grep -sx changed $(1)/eco/status),signoff_after,signoff)

# level, level folder, mode, corner, sign-off corner, libraries, LEFs
define correlation_run
	@CORRELATION_LIBS="$(6)" CORRELATION_LEFS="$(7)" CORRELATION_DEF=$(2)/results/7_eco.def \
	  CORRELATION_SPEF=$(call correlation_parasitics,$(2))/parasitics/$(5).spef CORRELATION_SDC=constraints/$(1).$(3).sdc \
	  CORRELATION_MODE=$(3) CORRELATION_CORNER=$(4) CORRELATION_FIGURES=$(CORRELATION_DIR)/$(1)/figures_$(3)_$(4).txt \
	  $(PNR) $(ROOT)/flow/eco/correlation.tcl > $(CORRELATION_DIR)/$(1)/timing_$(3)_$(4).log 2>&1 || \
	  echo "eco_correlation: $(1) $(3) $(4) stopped, see $(CORRELATION_DIR)/$(1)/timing_$(3)_$(4).log"
endef

# level, level folder, slow libraries, fast libraries, LEFs
define correlation_sessions
	@mkdir -p $(CORRELATION_DIR)/$(1)
	@rm -f $(CORRELATION_DIR)/$(1)/figures_*.txt
	$(call correlation_run,$(1),$(2),func,slow,slow_1p08V_125C,$(3),$(5))
	$(call correlation_run,$(1),$(2),func,fast,fast_1p32V_m40C,$(4),$(5))
	$(call correlation_run,$(1),$(2),shift,slow,slow_1p08V_125C,$(3),$(5))
	$(call correlation_run,$(1),$(2),shift,fast,fast_1p32V_m40C,$(4),$(5))
endef

# level, level folder, sign-off folder, files read besides the layout and parasitics
correlation_level = --level $(1) --layout $(2)/results/7_eco.def --parasitics $(call correlation_parasitics,$(2)) \
  --signoff $(3) --figures $(CORRELATION_DIR)/$(1) $(addprefix --input ,$(4) constraints/$(1).func.sdc \
  constraints/$(1).shift.sdc)
correlation_part = $(call correlation_level,$(PART),$(PART_DIR),$(CORRELATION_PART_SIGNOFF),\
  $(PART_LIBS) $(PART_FAST_LIBS) $(PART_LEFS))
correlation_top = $(call correlation_level,$(TOP),$(TOP_DIR),$(CORRELATION_TOP_SIGNOFF),\
  $(TOP_LIBS) $(TOP_FAST_LIBS) $(TOP_LEFS))

.PHONY: eco-correlation eco-correlation-partition eco-correlation-top
eco-correlation:
	$(call correlation_sessions,$(PART),$(PART_DIR),$(PART_LIBS),$(PART_FAST_LIBS),$(PART_LEFS))
	$(call correlation_sessions,$(TOP),$(TOP_DIR),$(TOP_LIBS),$(TOP_FAST_LIBS),$(TOP_LEFS))
	python3 flow/eco/correlation.py $(correlation_part) $(correlation_top) --bar $(CORRELATION_BAR) \
	  --table $(CORRELATION_DIR)/correlation.txt

eco-correlation-partition:
	$(call correlation_sessions,$(PART),$(PART_DIR),$(PART_LIBS),$(PART_FAST_LIBS),$(PART_LEFS))
	python3 flow/eco/correlation.py $(correlation_part) --bar $(CORRELATION_BAR) \
	  --table $(CORRELATION_DIR)/$(PART)/correlation.txt

eco-correlation-top:
	$(call correlation_sessions,$(TOP),$(TOP_DIR),$(TOP_LIBS),$(TOP_FAST_LIBS),$(TOP_LEFS))
	python3 flow/eco/correlation.py $(correlation_top) --bar $(CORRELATION_BAR) \
	  --table $(CORRELATION_DIR)/$(TOP)/correlation.txt

# release 1.2: a metal-only change on release 1.1's routed top
# The patched RTL is synthesized for the equivalence proof and the cones that changed, and the change is made
# on spare cells of 7_eco, with the layers above Metal3, the cells and their places left as they are.
REV := pyrenees_tcon_1p2
REV_DIR := build/$(REV)
REV_RESULTS := $(REV_DIR)/results
REV_REPORTS := $(REV_DIR)/reports
REV_LOGS := $(REV_DIR)/logs
REV_STAMPS := $(REV_DIR)/stamps
REV_FLOW := $(ROOT)/flow/metal_eco
REV_SCRIPTS := $(REV_FLOW)/patch.tcl $(REV_FLOW)/route.tcl $(REV_FLOW)/splice.py $(REV_FLOW)/finish.tcl \
  $(REV_FLOW)/changed_layers.py $(REV_FLOW)/nets_report.tcl

# The patch is routed on Metal1 to Metal3. Wires that a net with a new branch already has on higher layers
# stay, with those layers blocked around them.
REV_BOTTOM_LAYER := Metal1
REV_TOP_LAYER := Metal3
REV_HOLD_LAYERS := Metal4 Metal5 TopMetal1
REV_TOP_HELD := TopMetal1

.PHONY: eco-synth top-metal-eco
eco-synth: $(REV_STAMPS)/synth.done
top-metal-eco: $(REV_STAMPS)/synth.done $(REV_STAMPS)/metal_eco.done

$(foreach kind,odb def v gds spef,$(REV_RESULTS)/8_metal_eco.$(kind)): $(REV_STAMPS)/metal_eco.done
	@test -f $@

# synthesis of the patched RTL, as the top's
$(REV_STAMPS)/synth.hash: $(ECO_SOURCE_STAMPS)/sources.done $(TOP_STAMPS)/views.done FORCE
	$(call stamp,$(ECO_TOP_SOURCES) $(TOP_SDC) $(PHY_VIEWS) $(TOP_VIEWS)/column_partition_slow.lib tools/synth.tcl \
	  tools/tools.mk,$(TOP_LIBS) $(TOP_LEFS) $(SYNTH_DONT_USE))

$(REV_STAMPS)/synth.done: $(REV_STAMPS)/synth.hash
	@mkdir -p $(REV_RESULTS) $(REV_REPORTS) $(REV_LOGS)
	THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(ECO_TOP_SOURCES)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_LIBS="$(TOP_LIBS)" SYNTH_LEFS="$(TOP_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_REPORTS=$(REV_REPORTS) SYNTH_NETLIST=$(REV_RESULTS)/1_2_yosys.v \
	  $(SYNTH) > $(REV_LOGS)/1_1_synth.log 2>&1
	@touch $@

# one routing pass: kind of nets, input DEF, patch flag, output DEF, highest layer, layers kept around wires
define rev_route
	ECO_LEFS="$(TOP_LEFS)" ECO_START_DEF=$(TOP_RESULTS)/7_eco.def ECO_DEF=$(2) ECO_PATCH=$(3) \
	  ECO_NETS_DIR=$(REV_REPORTS) ECO_ROUTE_KIND=$(1) ECO_PATCHED_DEF=$(REV_RESULTS)/8_1_patched.def \
	  ECO_BOTTOM_LAYER=$(REV_BOTTOM_LAYER) ECO_TOP_LAYER=$(REV_TOP_LAYER) ECO_DRT_TOP_LAYER=$(5) \
	  ECO_HOLE_LAYERS="$(6)" ECO_DRC_REPORT=$(REV_REPORTS)/8_route_$(1)_drc.rpt ECO_ROUTED_DEF=$(4) \
	  $(PNR) $(REV_FLOW)/route.tcl > $(REV_LOGS)/8_route_$(1).log 2>&1
endef

$(REV_STAMPS)/metal_eco.hash: $(TOP_STAMPS)/eco.done FORCE
	$(call stamp,$(TOP_RESULTS)/7_eco.def $(TOP_RESULTS)/7_eco.gds $(PART_GDS) $(REV_SCRIPTS) $(TOP_SDC) \
	  constraints/$(TOP).shift.sdc $(FINAL_SCRIPTS) $(TOP_VIEWS)/column_partition.lef \
	  $(TOP_VIEWS)/column_partition_slow.lib $(TOP_VIEWS)/column_partition_fast.lib,$(TOP_LEFS) $(TOP_LIBS) \
	  $(TOP_FAST_LIBS) $(REV_BOTTOM_LAYER) $(REV_TOP_LAYER) $(REV_HOLD_LAYERS))

# The nets that lost a pin or are new are routed first (8_2), then the branches of the nets that only gained
# a pin (8_3). The new wiring is spliced into the patched DEF, whose other nets keep release 1.1's wiring.
$(REV_STAMPS)/metal_eco.done: $(REV_STAMPS)/metal_eco.hash
	@mkdir -p $(REV_RESULTS) $(REV_REPORTS) $(REV_LOGS)
	@rm -f $(REV_RESULTS)/8_*
	$(call rev_route,rerouted,,1,$(REV_RESULTS)/8_2_rerouted.def,$(REV_TOP_LAYER),)
	python3 $(REV_FLOW)/splice.py --base $(REV_RESULTS)/8_1_patched.def \
	  --routed $(REV_RESULTS)/8_2_rerouted.def $(REV_REPORTS)/rerouted.txt --output $(REV_RESULTS)/8_2_spliced.def
	$(call rev_route,extended,$(REV_RESULTS)/8_2_spliced.def,0,$(REV_RESULTS)/8_3_extended.def,$(REV_TOP_HELD),$(REV_HOLD_LAYERS))
	python3 $(REV_FLOW)/splice.py --base $(REV_RESULTS)/8_1_patched.def \
	  --routed $(REV_RESULTS)/8_2_rerouted.def $(REV_REPORTS)/rerouted.txt \
	  --routed $(REV_RESULTS)/8_3_extended.def $(REV_REPORTS)/extended.txt --output $(REV_RESULTS)/8_4_spliced.def
	cat $(REV_REPORTS)/rerouted.txt $(REV_REPORTS)/extended.txt > $(REV_REPORTS)/changed_nets.txt
	ECO_LIBS="$(TOP_LIBS)" ECO_LEFS="$(TOP_LEFS)" ECO_SPLICED_DEF=$(REV_RESULTS)/8_4_spliced.def \
	  ECO_NETS_FILE=$(REV_REPORTS)/changed_nets.txt ECO_DRC_REPORT=$(REV_REPORTS)/8_metal_eco_drc.rpt \
	  ECO_OUTPUT=$(REV_RESULTS)/8_metal_eco $(PNR) $(REV_FLOW)/finish.tcl > $(REV_LOGS)/8_finish.log 2>&1
	@grep -h '^\(patch\|route\|finish\):' $(REV_LOGS)/8_route_rerouted.log $(REV_LOGS)/8_route_extended.log \
	  $(REV_LOGS)/8_finish.log
	python3 $(REV_FLOW)/changed_layers.py --before $(TOP_RESULTS)/7_eco.def --after $(REV_RESULTS)/8_metal_eco.def \
	  $(addprefix --lef ,$(TOP_LEFS)) --report $(REV_REPORTS)/changed_layers.txt
	cp $(REV_REPORTS)/spares.txt $(REV_REPORTS)/spares_used.txt
	$(MAKE) --no-print-directory rev-gds rev-extract
	@touch $@

# GDS from a folder laid out as the flow's, with the lookup memories and the partition merged in as for 7_eco
.PHONY: rev-gds rev-extract
rev-gds:
	@mkdir -p $(REV_DIR)/gds
	cp $(REV_RESULTS)/8_metal_eco.def $(REV_DIR)/gds/6_final.def
	$(TOP_ORFS) RESULTS_DIR=$(ROOT)/$(REV_DIR)/gds LOG_DIR=$(ROOT)/$(REV_DIR)/gds OBJECTS_DIR=$(ROOT)/$(REV_DIR)/objects \
	  ADDITIONAL_GDS="$(SRAM_DIR)/gds/$(LOOKUP_SRAM).gds" GDS_ALLOW_EMPTY='column_partition|$(EMPTY_CELLS)' \
	  do-gds > $(REV_LOGS)/8_gds.log 2>&1
	klayout -b -r $(SCRIPTS)/merge_block_gds.py -rd top_gds=$(REV_DIR)/gds/6_final.gds -rd block_gds=$(PART_GDS) \
	  -rd block=column_partition -rd output=$(REV_RESULTS)/8_metal_eco.gds >> $(REV_LOGS)/8_gds.log 2>&1
	@grep merge_block_gds $(REV_LOGS)/8_gds.log

# extraction with sign-off's extractor, and the flow's timing figures on it, one corner and mode a session
define rev_timing
	FINAL_MODE=$(1) FINAL_CORNER=$(2) FINAL_LIBS="$(3)" FINAL_ODB=$(REV_RESULTS)/8_metal_eco.odb \
	  FINAL_SPEF=$(REV_RESULTS)/8_metal_eco.spef FINAL_SDC=constraints/$(TOP).$(1).sdc \
	  FINAL_REPORT=$(REV_REPORTS)/8_figures_$(1)_$(2).rpt \
	  $(PNR) $(SCRIPTS)/final_timing.tcl > $(REV_LOGS)/8_figures_$(1)_$(2).log 2>&1

endef

# slew, load and slacks of the changed nets, before and after: layout, corner, libraries, report
define rev_nets
	NETS_LIBS="$(3)" NETS_ODB=$(1).odb NETS_SPEF=$(1).spef NETS_CORNER=$(2) NETS_SDC=$(TOP_SDC) \
	  NETS_LIST=$(REV_REPORTS)/changed_nets.txt NETS_REPORT=$(4) $(PNR) $(REV_FLOW)/nets_report.tcl > $(4).log 2>&1
	@cat $(4)

endef

rev-extract:
	$(call final_rcx,$(TOP_LEFS),$(REV_RESULTS)/8_metal_eco.def,$(REV_RESULTS)/8_metal_eco.spef,$(REV_LOGS)/8_rcx.log)
	$(foreach mode,func shift,$(call rev_timing,$(mode),slow,$(TOP_LIBS))$(call rev_timing,$(mode),fast,$(TOP_FAST_LIBS)))
	@grep -h '^final_timing:' $(REV_REPORTS)/8_figures_*.rpt | tee $(REV_REPORTS)/8_figures.log
	$(call rev_nets,$(TOP_RESULTS)/7_eco,slow,$(TOP_LIBS),$(REV_REPORTS)/nets_before_slow.rpt)
	$(call rev_nets,$(REV_RESULTS)/8_metal_eco,slow,$(TOP_LIBS),$(REV_REPORTS)/nets_after_slow.rpt)
	$(call rev_nets,$(TOP_RESULTS)/7_eco,fast,$(TOP_FAST_LIBS),$(REV_REPORTS)/nets_before_fast.rpt)
	$(call rev_nets,$(REV_RESULTS)/8_metal_eco,fast,$(TOP_FAST_LIBS),$(REV_REPORTS)/nets_after_fast.rpt)

# picture of the change for the documents: the cells of the strip around clusters c02 and c03, the spares
# taken up and the wiring of the changed nets by layer
REV_IMAGE_AREA := 1620 120 2400 250

.PHONY: rev-image
rev-image: $(REV_STAMPS)/metal_eco.done
	@mkdir -p doc/images
	python3 $(REV_FLOW)/picture.py --def $(REV_RESULTS)/8_metal_eco.def $(addprefix --lef ,$(TOP_LEFS)) \
	  --area $(REV_IMAGE_AREA) --scale 2 --nets $(REV_REPORTS)/changed_nets.txt \
	  $(addprefix --cell ,$(shell cat $(REV_REPORTS)/spares_used.txt)) doc/images/pyrenees_tcon_1p2_eco.png

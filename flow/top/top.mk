# pyrenees_tcon
TOP := pyrenees_tcon
TOP_DIR := build/$(TOP)
TOP_RESULTS := $(TOP_DIR)/results
TOP_REPORTS := $(TOP_DIR)/reports
TOP_LOGS := $(TOP_DIR)/logs
TOP_EXCERPTS := $(TOP_DIR)/excerpts
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_VIEWS := $(TOP_DIR)/partition_views
TOP_CONFIG := $(ROOT)/flow/top/config.mk
TOP_FLOW := $(ROOT)/flow/top
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SOURCES = $(sort $(wildcard rtl/common/*.sv)) $(filter-out rtl/top/dphy_rx.sv,$(sort $(wildcard rtl/top/*.sv)))
LOOKUP_SRAM := RM_IHPSG13_1P_256x16_c2_bm_bist
TOP_LIBS = $(SLOW_CELLS) views/dphy_rx_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(LOOKUP_SRAM)_slow_1p08V_125C.lib \
  $(TOP_VIEWS)/column_partition_slow.lib
TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib views/dphy_rx_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(LOOKUP_SRAM)_fast_1p32V_m55C.lib $(TOP_VIEWS)/column_partition_fast.lib
TOP_LEFS = $(TECH_LEF) $(CELL_LEF) views/dphy_rx.lef $(SRAM_DIR)/lef/$(LOOKUP_SRAM).lef $(TOP_VIEWS)/column_partition.lef
PHY_VIEWS := views/dphy_rx.lef views/dphy_rx_slow_1p08V_125C.lib views/dphy_rx_typ_1p20V_25C.lib \
  views/dphy_rx_fast_1p32V_m40C.lib

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  RESULTS_DIR=$(ROOT)/$(TOP_RESULTS) REPORTS_DIR=$(ROOT)/$(TOP_REPORTS) LOG_DIR=$(ROOT)/$(TOP_LOGS) \
  OBJECTS_DIR=$(ROOT)/$(TOP_DIR)/objects OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
  PARTITION_VIEWS=$(ROOT)/$(TOP_VIEWS)

define top_excerpt
	@mkdir -p $(TOP_EXCERPTS)
	@grep -h -E '^(floorplan|pins|pdn|scan_replace|scan_stitch):|Placement violations|[Uu]tilization|design area|^\[(WARNING|ERROR)|^(Error|Warning):|tns |wns |worst slack' \
	  $(1) | sort | uniq -c | sort -rn | head -200 > $(TOP_EXCERPTS)/$(2).log || true
endef

.PHONY: top phy-views top-views top-synth top-floorplan top-place top-cts top-route top-final top-gds top-timing \
  top-image top-route-image clean-top
top: top-eco
top-views: $(TOP_STAMPS)/views.done
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-route: $(TOP_STAMPS)/route.done
top-final: $(TOP_STAMPS)/final.done
top-gds: $(TOP_RESULTS)/6_final.gds

# receiver views, written from its figures
phy-views: $(PHY_VIEWS)

$(PHY_VIEWS) &: $(TOP_FLOW)/write_phy_views.tcl
	tclsh $(TOP_FLOW)/write_phy_views.tcl views

# partition abstract and timing views, written by the partition flow from its routed layout
$(TOP_STAMPS)/views.done: $(PART_STAMPS)/views.done
	@mkdir -p $(@D)
	@touch $@

# synthesis, partitions and macros by their views
$(TOP_STAMPS)/synth.hash: $(TOP_STAMPS)/views.done FORCE
	$(call stamp,$(TOP_SOURCES) $(TOP_SDC) $(PHY_VIEWS) $(TOP_VIEWS)/column_partition_slow.lib tools/synth.tcl \
	  tools/tools.mk,$(TOP_LIBS) $(TOP_LEFS) $(SYNTH_DONT_USE))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	@mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_LIBS="$(TOP_LIBS)" SYNTH_LEFS="$(TOP_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_REPORTS=$(TOP_REPORTS) SYNTH_NETLIST=$(TOP_RESULTS)/1_2_yosys.v \
	  $(SYNTH) > $(TOP_LOGS)/1_1_synth.log 2>&1
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
	$(call top_excerpt,$(TOP_LOGS)/1_1_synth.log $(TOP_LOGS)/1_synth.log,synth)
	@touch $@

# floorplan: partitions, receiver, memories, keep-outs, pins, scan cells and power grid
$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.done FORCE
	$(call stamp,$(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/rows.tcl \
	  $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(SCRIPTS)/scan_replace.tcl $(SCRIPTS)/tracks.tcl $(PARASITICS))

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) do-floorplan
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_RESULTS)/2_floorplan.def)
	$(call top_excerpt,$(TOP_LOGS)/2_*.log,floorplan)
	@touch $@

# global placement with the scan stitch, the reset and scan enable trees and the spares, then detailed placement
$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.done FORCE
	$(call stamp,$(TOP_RESULTS)/2_floorplan.def $(TOP_CONFIG) $(PLACE_HOOKS) $(TOP_FLOW)/plain_names.tcl $(PARASITICS))

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.def)
	$(call top_excerpt,$(TOP_LOGS)/3_*.log,place)
	@touch $@

# clock tree, with setup and hold repaired against the port budgets behind it
$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.done FORCE
	$(call stamp,$(TOP_RESULTS)/3_place.def $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOW)/post_cts.tcl $(TOP_LIBS) \
	  $(TOP_FAST_LIBS) $(PARASITICS))

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) do-cts
	$(call write_def,$(TOP_RESULTS)/4_cts.odb,$(TOP_RESULTS)/4_cts.def)
	$(call top_excerpt,$(TOP_LOGS)/4_*.log,cts)
	$(call top_timing,4_cts,TIMING_TREE=1)
	@touch $@

# global and detailed routing, antenna diodes at the partitions' pins, filler
$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/cts.done FORCE
	$(call stamp,$(TOP_RESULTS)/4_cts.def $(TOP_CONFIG) $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/partition_antennas.tcl \
	  $(TOP_FLOW)/trim_rows.tcl $(PARASITICS))

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash
	$(TOP_ORFS) do-5_1_grt
	$(call write_def,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_RESULTS)/5_1_grt.def)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(TOP_RESULTS)/5_route.odb,$(TOP_RESULTS)/5_route.def)
	$(call top_excerpt,$(TOP_LOGS)/5_*.log,route)
	@touch $@

# final database, extraction and the flow's own drop analysis; the DEF is the flow's, without routing obstructions
$(TOP_STAMPS)/final.hash: $(TOP_STAMPS)/route.done FORCE
	$(call stamp,$(TOP_RESULTS)/5_route.def $(TOP_CONFIG) $(TOP_FLOW)/report_timing.tcl $(SCRIPTS)/corner_spef.tcl \
	  $(SCRIPTS)/final_extraction.tcl $(SCRIPTS)/via_resistance.tcl)

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.hash
	$(TOP_ORFS) do-finish
	$(call top_excerpt,$(TOP_LOGS)/6_*.log,final)
	$(call top_timing,6_final,TIMING_TREE=1 TIMING_SPEF=$(TOP_RESULTS)/6_final.spef)
	@touch $@

# final extraction with sign-off's extractor, and the flow's final timing on it (see the Makefile)
$(TOP_STAMPS)/extract.hash: $(TOP_STAMPS)/final.done FORCE
	$(call stamp,$(TOP_RESULTS)/6_final.def $(TOP_SDC) constraints/$(TOP).shift.sdc $(FINAL_SCRIPTS) \
	  $(TOP_VIEWS)/column_partition.lef $(TOP_VIEWS)/column_partition_slow.lib $(TOP_VIEWS)/column_partition_fast.lib,\
	  $(TOP_LIBS) $(TOP_FAST_LIBS) $(TOP_LEFS))

$(TOP_STAMPS)/extract.done: $(TOP_STAMPS)/extract.hash
	$(call final_rcx,$(TOP_LEFS),$(TOP_RESULTS)/6_final.def,$(TOP_RESULTS)/6_final_rcx.spef,$(TOP_LOGS)/final_rcx.log)
	$(call final_timing,$(TOP),$(TOP_RESULTS),$(TOP_REPORTS),$(TOP_LOGS),$(TOP_LIBS),$(TOP_FAST_LIBS))
	@mkdir -p $(TOP_EXCERPTS)
	@grep -h '^final_timing:' $(TOP_REPORTS)/6_final_figures_*.rpt > $(TOP_EXCERPTS)/final_figures.log
	@touch $@

# layout merged with the lookup memories' GDS, then with the partition's GDS by a script of its own
# The receiver is a black box with no layout, so its cell may stay empty, like the memories' placeholder cells.
# The stock merge would add the partition's copies of the standard cells and vias to the top's, and the two
# memory sizes' shared leaf cells to each other (see flow/scripts/merge_block_gds.py).
PART_GDS := $(PART_RESULTS)/7_eco.gds
EMPTY_CELLS := dphy_rx|RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.done $(PART_GDS) $(SCRIPTS)/merge_block_gds.py
	$(TOP_ORFS) ADDITIONAL_GDS="$(SRAM_DIR)/gds/$(LOOKUP_SRAM).gds" GDS_ALLOW_EMPTY='column_partition|$(EMPTY_CELLS)' \
	  do-gds > $(TOP_LOGS)/6_gds.log 2>&1
	klayout -b -r $(SCRIPTS)/merge_block_gds.py -rd top_gds=$@ -rd block_gds=$(PART_GDS) -rd block=column_partition \
	  -rd output=$(TOP_RESULTS)/6_final_merged.gds >> $(TOP_LOGS)/6_gds.log 2>&1
	mv $(TOP_RESULTS)/6_final_merged.gds $@
	@grep merge_block_gds $(TOP_LOGS)/6_gds.log

# timing of a saved stage at both corners
define top_timing
	$(2) TIMING_CORNER=slow TIMING_LIBS="$(TOP_LIBS)" TIMING_ODB=$(TOP_RESULTS)/$(1).odb TIMING_SDC=$(TOP_SDC) \
	  TIMING_REPORT=$(TOP_REPORTS)/$(1)_timing_slow.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) $(TOP_FLOW)/report_timing.tcl > $(TOP_LOGS)/$(1)_timing_slow.log 2>&1
	$(2) TIMING_CORNER=fast TIMING_LIBS="$(TOP_FAST_LIBS)" TIMING_ODB=$(TOP_RESULTS)/$(1).odb TIMING_SDC=$(TOP_SDC) \
	  TIMING_REPORT=$(TOP_REPORTS)/$(1)_timing_fast.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) $(TOP_FLOW)/report_timing.tcl > $(TOP_LOGS)/$(1)_timing_fast.log 2>&1
endef

# placed timing at both corners
top-timing: $(TOP_STAMPS)/place.done
	$(call top_timing,3_place,)

# pictures of the placed and the routed layout
top-image: $(TOP_STAMPS)/place.done
	IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_RESULTS)/3_place.def IMAGE_FILE=$(TOP_REPORTS)/3_place.png \
	  IMAGE_RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS)/save_image.tcl > $(TOP_LOGS)/image.log 2>&1

top-route-image: $(TOP_STAMPS)/eco.done
	IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_RESULTS)/7_eco.def IMAGE_FILE=$(TOP_REPORTS)/6_final.png \
  IMAGE_CORNER_FILE=$(TOP_REPORTS)/6_final_receiver.png \
	  IMAGE_RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/route_image.tcl > $(TOP_LOGS)/route_image.log 2>&1

clean-top:
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/reports $(TOP_DIR)/logs $(TOP_DIR)/objects $(TOP_DIR)/stamps

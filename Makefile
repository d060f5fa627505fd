ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SHELL := /bin/bash

include $(ROOT)/tools/tools.mk

KIT := $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(KIT)/libs.ref/sg13g2_sram
SLOW_CELLS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# cells that synthesis leaves to later steps: scan twins, hold delays and the kit's barred cells
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

.PHONY: all partition FORCE
all: partition

# content stamps
# A stage reruns when the hash of its inputs changes, not their dates. The hash file is rewritten only
# when its content differs, and the stage depends on the hash file alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# layouts pass between tools as DEF
define write_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(PNR) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1
endef

# column_partition
PART := column_partition
PART_DIR := build/$(PART)
PART_RESULTS := $(PART_DIR)/results
PART_REPORTS := $(PART_DIR)/reports
PART_LOGS := $(PART_DIR)/logs
PART_EXCERPTS := $(PART_DIR)/excerpts
PART_STAMPS := $(PART_DIR)/stamps
PART_CONFIG := $(ROOT)/flow/partition/config.mk
PART_SDC := constraints/$(PART).func.sdc
PART_SOURCES = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
PART_LIBS := $(SLOW_CELLS) $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
PART_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
PART_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
PART_FLOW := $(ROOT)/flow/partition
SCRIPTS := $(ROOT)/flow/scripts
PARASITICS := $(SCRIPTS)/layer_parasitics.tcl $(SCRIPTS)/via_resistance.tcl

PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) \
  RESULTS_DIR=$(ROOT)/$(PART_RESULTS) REPORTS_DIR=$(ROOT)/$(PART_REPORTS) LOG_DIR=$(ROOT)/$(PART_LOGS) \
  OBJECTS_DIR=$(ROOT)/$(PART_DIR)/objects OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)

# excerpt of a stage's logs: its own notes, the flow's figures, and every warning and error
define excerpt
	@mkdir -p $(PART_EXCERPTS)
	@grep -h -E '^(floorplan|scan_replace|scan_stitch|pins):|Placement violations|[Uu]tilization|design area|^\[(WARNING|ERROR)|^(Error|Warning):|tns |wns |worst slack' \
	  $(1) | sort | uniq -c | sort -rn | head -200 > $(PART_EXCERPTS)/$(2).log || true
endef

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-final \
  partition-views
partition: partition-views
partition-synth: $(PART_STAMPS)/synth.done
partition-floorplan: $(PART_STAMPS)/floorplan.done
partition-place: $(PART_STAMPS)/place.done
partition-cts: $(PART_STAMPS)/cts.done
partition-route: $(PART_STAMPS)/route.done
partition-final: $(PART_STAMPS)/final.done
partition-views: $(PART_STAMPS)/views.done

# synthesis
$(PART_STAMPS)/synth.hash: FORCE
	$(call stamp,$(PART_SOURCES) $(PART_SDC) tools/synth.tcl tools/tools.mk,$(PART_LIBS) $(PART_LEFS) $(SYNTH_DONT_USE))

$(PART_STAMPS)/synth.done: $(PART_STAMPS)/synth.hash
	@mkdir -p $(PART_RESULTS) $(PART_REPORTS) $(PART_LOGS)
	THREADS=$(THREADS) SYNTH_TOP=$(PART) SYNTH_SOURCES="$(PART_SOURCES)" SYNTH_SDC=$(PART_SDC) \
	  SYNTH_LIBS="$(PART_LIBS)" SYNTH_LEFS="$(PART_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_REPORTS=$(PART_REPORTS) SYNTH_NETLIST=$(PART_RESULTS)/1_2_yosys.v \
	  $(SYNTH) > $(PART_LOGS)/1_1_synth.log 2>&1
	cp $(PART_SDC) $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_ORFS) do-1_synth
	$(call excerpt,$(PART_LOGS)/1_1_synth.log $(PART_LOGS)/1_synth.log,synth)
	@grep -h -E 'FLOW-040|FLOW-046' $(PART_LOGS)/1_1_synth.log >> $(PART_EXCERPTS)/synth.log || true
	@touch $@

# floorplan, banks, pins, scan cells and power grid
$(PART_STAMPS)/floorplan.hash: $(PART_STAMPS)/synth.done FORCE
	$(call stamp,$(PART_RESULTS)/1_2_yosys.v $(PART_SDC) $(PART_CONFIG) $(PART_FLOW)/floorplan.tcl \
	  $(PART_FLOW)/pins.tcl $(PART_FLOW)/pdn.tcl $(PART_FLOW)/fastroute.tcl $(SCRIPTS)/scan_replace.tcl \
	  $(SCRIPTS)/tracks.tcl $(PARASITICS))

$(PART_STAMPS)/floorplan.done: $(PART_STAMPS)/floorplan.hash
	$(PART_ORFS) do-floorplan
	$(call write_def,$(PART_RESULTS)/2_floorplan.odb,$(PART_RESULTS)/2_floorplan.def)
	$(call excerpt,$(PART_LOGS)/2_*.log,floorplan)
	@touch $@

# global placement with the scan stitch, the reset and scan enable trees and the spares, then detailed placement
PLACE_HOOKS := $(addprefix $(SCRIPTS)/,post_global_place.tcl scan_stitch.tcl hfn_tree.tcl spare_cells.tcl)
$(PART_STAMPS)/place.hash: $(PART_STAMPS)/floorplan.done FORCE
	$(call stamp,$(PART_RESULTS)/2_floorplan.def $(PART_SDC) $(PART_CONFIG) $(PLACE_HOOKS) $(SCRIPTS)/post_place.tcl \
	  $(PARASITICS))

$(PART_STAMPS)/place.done: $(PART_STAMPS)/place.hash
	$(PART_ORFS) do-place
	$(call write_def,$(PART_RESULTS)/3_place.odb,$(PART_RESULTS)/3_place.def)
	TIMING_LIBS="$(PART_LIBS)" TIMING_ODB=$(PART_RESULTS)/3_place.odb TIMING_SDC=$(PART_SDC) \
	  TIMING_REPORT=$(PART_REPORTS)/3_place_timing.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) $(SCRIPTS)/report_placed.tcl > $(PART_LOGS)/3_place_timing.log 2>&1
	$(call excerpt,$(PART_LOGS)/3_*.log,place)
	@head -12 $(PART_REPORTS)/3_place_timing.rpt >> $(PART_EXCERPTS)/place.log
	@touch $@

# clock tree
$(PART_STAMPS)/cts.hash: $(PART_STAMPS)/place.done FORCE
	$(call stamp,$(PART_RESULTS)/3_place.def $(PART_CONFIG) $(SCRIPTS)/post_cts.tcl $(PART_SDC) $(PARASITICS))

$(PART_STAMPS)/cts.done: $(PART_STAMPS)/cts.hash
	$(PART_ORFS) do-cts
	$(call write_def,$(PART_RESULTS)/4_cts.odb,$(PART_RESULTS)/4_cts.def)
	$(call excerpt,$(PART_LOGS)/4_*.log,cts)
	@touch $@

# routing
$(PART_STAMPS)/route.hash: $(PART_STAMPS)/cts.done FORCE
	$(call stamp,$(PART_RESULTS)/4_cts.def $(PART_CONFIG) $(PART_FLOW)/fastroute.tcl $(PARASITICS))

$(PART_STAMPS)/route.done: $(PART_STAMPS)/route.hash
	$(PART_ORFS) do-route
	$(call write_def,$(PART_RESULTS)/5_route.odb,$(PART_RESULTS)/5_route.def)
	$(call excerpt,$(PART_LOGS)/5_*.log,route)
	@touch $@

# final layout and reports
$(PART_STAMPS)/final.hash: $(PART_STAMPS)/route.done FORCE
	$(call stamp,$(PART_RESULTS)/5_route.def $(PART_CONFIG) $(SCRIPTS)/final_corners.tcl $(SCRIPTS)/corner_spef.tcl \
	  $(SCRIPTS)/final_extraction.tcl $(SCRIPTS)/via_resistance.tcl)

$(PART_STAMPS)/final.done: $(PART_STAMPS)/final.hash
	$(PART_ORFS) do-finish
	$(call write_def,$(PART_RESULTS)/6_final.odb,$(PART_RESULTS)/6_final.def)
	$(PART_ORFS) do-gds > $(PART_LOGS)/6_gds.log 2>&1
	$(call excerpt,$(PART_LOGS)/6_*.log,final)
	@touch $@

# final extraction with the extractor and rules that sign-off uses, and the flow's final timing on it
# The stock final report keeps the router's own extraction. The final extraction is read one corner and one
# mode a session with the port budgets as sign-off reads them (flow/scripts/final_timing.tcl); the ECO stage
# hands its file on as 7_eco.spef.
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FINAL_SCRIPTS := $(SCRIPTS)/final_rcx.tcl $(SCRIPTS)/final_timing.tcl $(SCRIPTS)/port_budgets.tcl \
  $(SCRIPTS)/corner_spef.tcl $(SCRIPTS)/via_resistance.tcl

# LEFs, DEF, SPEF, log
define final_rcx
	RCX_LEFS="$(1)" RCX_DEF=$(2) RCX_SPEF=$(3) RCX_RULES=$(RCX_RULES) TECH_LEF=$(TECH_LEF) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS)/final_rcx.tcl > $(4) 2>&1
	@grep -q 'RCX-0443' $(4) || { echo "final_rcx: no extraction in $(4)"; exit 1; }
endef

# level, results, reports, logs, mode, corner, libraries
define final_timing_run
	FINAL_MODE=$(5) FINAL_CORNER=$(6) FINAL_LIBS="$(7)" FINAL_ODB=$(2)/6_final.odb FINAL_SPEF=$(2)/6_final_rcx.spef \
	  FINAL_SDC=constraints/$(1).$(5).sdc FINAL_REPORT=$(3)/6_final_figures_$(5)_$(6).rpt \
	  $(PNR) $(SCRIPTS)/final_timing.tcl > $(4)/final_figures_$(5)_$(6).log 2>&1
endef

# level, results, reports, logs, slow libraries, fast libraries
define final_timing
	$(call final_timing_run,$(1),$(2),$(3),$(4),func,slow,$(5))
	$(call final_timing_run,$(1),$(2),$(3),$(4),func,fast,$(6))
	$(call final_timing_run,$(1),$(2),$(3),$(4),shift,slow,$(5))
	$(call final_timing_run,$(1),$(2),$(3),$(4),shift,fast,$(6))
	@grep -h '^final_timing:' $(3)/6_final_figures_func_slow.rpt $(3)/6_final_figures_func_fast.rpt \
	  $(3)/6_final_figures_shift_slow.rpt $(3)/6_final_figures_shift_fast.rpt
endef

$(PART_STAMPS)/extract.hash: $(PART_STAMPS)/final.done FORCE
	$(call stamp,$(PART_RESULTS)/6_final.def $(PART_SDC) constraints/$(PART).shift.sdc $(FINAL_SCRIPTS),\
	  $(PART_LIBS) $(PART_FAST_LIBS) $(PART_LEFS))

$(PART_STAMPS)/extract.done: $(PART_STAMPS)/extract.hash
	$(call final_rcx,$(PART_LEFS),$(PART_RESULTS)/6_final.def,$(PART_RESULTS)/6_final_rcx.spef,$(PART_LOGS)/final_rcx.log)
	$(call final_timing,$(PART),$(PART_RESULTS),$(PART_REPORTS),$(PART_LOGS),$(PART_LIBS),$(PART_FAST_LIBS))
	@grep -h '^final_timing:' $(PART_REPORTS)/6_final_figures_*.rpt > $(PART_EXCERPTS)/final_figures.log
	@touch $@

# abstract and timing views for the top, one corner a session
PART_VIEWS := build/pyrenees_tcon/partition_views
PART_SRAM_LIB := $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist

define part_view
	VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_ODB=$(PART_RESULTS)/7_eco.odb VIEW_SDC=$(PART_SDC) \
	  VIEW_LIB=$(PART_VIEWS)/$(PART)_$(1).lib $(3) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) $(PART_FLOW)/views.tcl > $(PART_LOGS)/views_$(1).log 2>&1
endef

$(PART_STAMPS)/views.hash: $(PART_STAMPS)/eco.done FORCE
	$(call stamp,$(PART_RESULTS)/7_eco.def $(PART_SDC) $(PART_FLOW)/views.tcl $(SCRIPTS)/corner_spef.tcl \
	  $(SCRIPTS)/via_resistance.tcl)

$(PART_STAMPS)/views.done: $(PART_STAMPS)/views.hash
	@mkdir -p $(PART_VIEWS)
	$(call part_view,slow,$(PART_LIBS),VIEW_LEF=$(PART_VIEWS)/$(PART).lef)
	$(call part_view,typ,$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PART_SRAM_LIB)_typ_1p20V_25C.lib)
	$(call part_view,fast,$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PART_SRAM_LIB)_fast_1p32V_m55C.lib)
	@touch $@

# pictures and checks
.PHONY: partition-image check-floorplan clean-partition
partition-image: $(PART_STAMPS)/place.done
	IMAGE_LEFS="$(PART_LEFS)" IMAGE_DEF=$(PART_RESULTS)/3_place.def IMAGE_FILE=$(PART_REPORTS)/3_place.png \
	  IMAGE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS)/save_image.tcl > $(PART_LOGS)/image.log 2>&1

check-floorplan: $(PART_STAMPS)/place.done
	python3 $(SCRIPTS)/check_floorplan.py --def $(PART_RESULTS)/3_place.def --config $(PART_CONFIG) \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

clean-partition:
	rm -rf $(PART_DIR)

FORCE:

# top level
-include flow/top/top.mk
-include flow/eco/eco.mk
-include flow/ci.mk
-include signoff/signoff.mk
-include flow/handoff/handoff.mk

# pictures in the documents
# Reduced copies of the final layouts' pictures, remade from the final DEFs; ImageMagick scales them.
# pictures with the spare cells and the partition's reset tree marked
PART_DIE := 0 0 1580 1260
TOP_STRIP := 0 0 6400 420

.PHONY: doc-images
doc-images: $(PART_STAMPS)/eco.done top-route-image
	IMAGE_LEFS="$(PART_LEFS)" IMAGE_DEF=$(PART_RESULTS)/7_eco.def IMAGE_FILE=$(PART_REPORTS)/6_final.png \
	  IMAGE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS)/save_image.tcl > $(PART_LOGS)/image_final.log 2>&1
	IMAGE_LEFS="$(PART_LEFS)" IMAGE_DEF=$(PART_RESULTS)/7_eco.def IMAGE_FILE=$(PART_REPORTS)/spares_plain.png \
	  IMAGE_RESOLUTION=1.0 IMAGE_AREA="$(PART_DIE)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS)/save_image.tcl > $(PART_LOGS)/image_spares.log 2>&1
	python3 $(SCRIPTS)/mark_cells.py --def $(PART_RESULTS)/7_eco.def --lef $(CELL_LEF) --area $(PART_DIE) \
	  --resolution 1.0 --mark 'spare_*=yellow:12' --mark 'hfn_u_reset*=magenta:5' \
	  $(PART_REPORTS)/spares_plain.png $(PART_REPORTS)/spares.png
	IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_RESULTS)/7_eco.def IMAGE_FILE=$(TOP_REPORTS)/spares_plain.png \
	  IMAGE_RESOLUTION=2.0 IMAGE_AREA="$(TOP_STRIP)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS)/save_image.tcl > $(TOP_LOGS)/image_spares.log 2>&1
	python3 $(SCRIPTS)/mark_cells.py --def $(TOP_RESULTS)/7_eco.def --lef $(CELL_LEF) --area $(TOP_STRIP) \
	  --resolution 2.0 --mark 'spare_*=yellow:8' $(TOP_REPORTS)/spares_plain.png $(TOP_REPORTS)/spares.png
	IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_RESULTS)/7_eco.def IMAGE_FILE=$(TOP_REPORTS)/trees_plain.png \
	  IMAGE_RESOLUTION=2.0 IMAGE_AREA="$(TOP_STRIP)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS)/save_image.tcl > $(TOP_LOGS)/image_trees.log 2>&1
	convert $(TOP_REPORTS)/trees_plain.png -fill white -colorize 70% $(TOP_REPORTS)/trees_faded.png
	python3 $(SCRIPTS)/mark_cells.py --def $(TOP_RESULTS)/7_eco.def --lef $(CELL_LEF) --area $(TOP_STRIP) \
	  --resolution 2.0 --tree hfn_scan_en=darkcyan --tree hfn_scan_mode=orange --tree hfn_rst_core_n=magenta \
	  --mark 'hfn_scan_en_*=cyan:4' --mark 'hfn_scan_mode_*=orange:6' --mark 'hfn_rst_core_n_*=magenta:6' \
	  $(TOP_REPORTS)/trees_faded.png $(TOP_REPORTS)/trees.png
	@mkdir -p doc/images
	convert $(TOP_REPORTS)/trees.png -resize 2400x -strip -colors 64 doc/images/pyrenees_tcon_trees.png
	convert $(TOP_REPORTS)/6_final.png -resize 1100x -strip -colors 64 doc/images/pyrenees_tcon.png
	convert $(PART_REPORTS)/6_final.png -resize 700x -strip -colors 64 doc/images/column_partition.png
	convert $(PART_REPORTS)/spares.png -resize 700x -strip -colors 64 doc/images/column_partition_spares.png
	convert $(TOP_REPORTS)/spares.png -resize 1600x -strip -colors 64 doc/images/pyrenees_tcon_spares.png

# insertion, depth, recovery and removal of the reset and scan trees, on sign-off's parasitics
# Both levels read scan_en free, the func constraints' branch for the flow, so that its tree is timed.
# scan_mode is held in every mode, and the report lifts its case analysis after the other trees to measure
# its tree unclocked.
TOP_TREE_ROOTS := u_core_reset.u_bypass/X u_core_link_reset.u_bypass/X u_lookup_reset.u_bypass/X \
  u_apb_reset.u_bypass/X u_apb_link_reset.u_bypass/X u_receiver.u_byte_reset.u_bypass/X scan_en rst_core_n
TOP_TREE_HELD := scan_mode
CHECK_PART_REPORTS = $(PART_REPORTS)
define tree_report
	TIMING_LIBS="$(2)" TIMING_ODB=$(3).odb TIMING_SDC=constraints/$(1).func.sdc FLOW_SCAN_EN_FREE=1 \
	  TIMING_SPEF=$(4)/parasitics/$(5).spef TREE_ROOTS="$(6)" TREE_HELD_ROOTS="$(8)" TIMING_REPORT=$(7) \
	  $(PNR) $(SCRIPTS)/report_reset_tree.tcl > $(7).log 2>&1 || { tail -n 5 $(7).log; exit 1; }
	@sed '/^$$/q' $(7)

endef

.PHONY: reset-trees reset-trees-partition reset-trees-top
reset-trees: reset-trees-partition reset-trees-top

reset-trees-partition:
	@mkdir -p $(CHECK_PART_REPORTS)
	$(call tree_report,$(PART),$(PART_LIBS),$(PART_RESULTS)/7_eco,$(CHECK_PART_SIGNOFF),slow_1p08V_125C,u_reset_sync.u_bypass/X scan_en,$(CHECK_PART_REPORTS)/reset_tree_slow.rpt)
	$(call tree_report,$(PART),$(PART_FAST_LIBS),$(PART_RESULTS)/7_eco,$(CHECK_PART_SIGNOFF),fast_1p32V_m40C,u_reset_sync.u_bypass/X scan_en,$(CHECK_PART_REPORTS)/reset_tree_fast.rpt)

reset-trees-top:
	@mkdir -p $(CHECK_TOP_REPORTS)
	$(call tree_report,$(TOP),$(TOP_LIBS),$(top_layout),$(CHECK_TOP_SIGNOFF),slow_1p08V_125C,$(TOP_TREE_ROOTS),$(CHECK_TOP_REPORTS)/reset_tree_slow.rpt,$(TOP_TREE_HELD))
	$(call tree_report,$(TOP),$(TOP_FAST_LIBS),$(top_layout),$(CHECK_TOP_SIGNOFF),fast_1p32V_m40C,$(TOP_TREE_ROOTS),$(CHECK_TOP_REPORTS)/reset_tree_fast.rpt,$(TOP_TREE_HELD))

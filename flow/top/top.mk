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

.PHONY: top phy-views top-views top-synth top-floorplan top-place top-timing top-image clean-top
top: top-place
top-views: $(TOP_STAMPS)/views.done
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done

# receiver views, written from its figures
phy-views: $(PHY_VIEWS)

$(PHY_VIEWS) &: $(TOP_FLOW)/write_phy_views.tcl
	tclsh $(TOP_FLOW)/write_phy_views.tcl views

# partition abstract and timing views from the placed partition, one corner a session
$(TOP_STAMPS)/views.hash: $(PART_STAMPS)/place.done FORCE
	$(call stamp,$(PART_RESULTS)/3_place.def $(PART_SDC) $(TOP_FLOW)/partition_views.tcl)

$(TOP_STAMPS)/views.done: $(TOP_STAMPS)/views.hash
	@mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	VIEW_CORNER=slow VIEW_LIBS="$(PART_LIBS)" VIEW_ODB=$(PART_RESULTS)/3_place.odb VIEW_SDC=$(PART_SDC) \
	  VIEW_LIB=$(TOP_VIEWS)/column_partition_slow.lib VIEW_LEF=$(TOP_VIEWS)/column_partition.lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) $(TOP_FLOW)/partition_views.tcl > $(TOP_LOGS)/views_slow.log 2>&1
	VIEW_CORNER=typ VIEW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib" \
	  VIEW_ODB=$(PART_RESULTS)/3_place.odb VIEW_SDC=$(PART_SDC) VIEW_LIB=$(TOP_VIEWS)/column_partition_typ.lib \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) $(TOP_FLOW)/partition_views.tcl > $(TOP_LOGS)/views_typ.log 2>&1
	VIEW_CORNER=fast VIEW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" \
	  VIEW_ODB=$(PART_RESULTS)/3_place.odb VIEW_SDC=$(PART_SDC) VIEW_LIB=$(TOP_VIEWS)/column_partition_fast.lib \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) $(TOP_FLOW)/partition_views.tcl > $(TOP_LOGS)/views_fast.log 2>&1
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
	  $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl $(SCRIPTS)/scan_replace.tcl $(SCRIPTS)/tracks.tcl)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) do-floorplan
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_RESULTS)/2_floorplan.def)
	$(call top_excerpt,$(TOP_LOGS)/2_*.log,floorplan)
	@touch $@

# global placement with the scan stitch, then detailed placement
$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.done FORCE
	$(call stamp,$(TOP_RESULTS)/2_floorplan.def $(TOP_CONFIG) $(SCRIPTS)/scan_stitch.tcl)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) do-place
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$(TOP_RESULTS)/3_place.def)
	$(call top_excerpt,$(TOP_LOGS)/3_*.log,place)
	@touch $@

# placed timing at both corners
top-timing: $(TOP_STAMPS)/place.done
	TIMING_CORNER=slow TIMING_LIBS="$(TOP_LIBS)" TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(TOP_SDC) \
	  TIMING_REPORT=$(TOP_REPORTS)/3_place_timing_slow.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) $(TOP_FLOW)/report_timing.tcl > $(TOP_LOGS)/3_place_timing_slow.log 2>&1
	TIMING_CORNER=fast TIMING_LIBS="$(TOP_FAST_LIBS)" TIMING_ODB=$(TOP_RESULTS)/3_place.odb TIMING_SDC=$(TOP_SDC) \
	  TIMING_REPORT=$(TOP_REPORTS)/3_place_timing_fast.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) $(TOP_FLOW)/report_timing.tcl > $(TOP_LOGS)/3_place_timing_fast.log 2>&1

top-image: $(TOP_STAMPS)/place.done
	IMAGE_LEFS="$(TOP_LEFS)" IMAGE_DEF=$(TOP_RESULTS)/3_place.def IMAGE_FILE=$(TOP_REPORTS)/3_place.png \
	  IMAGE_RESOLUTION=3.0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS)/save_image.tcl > $(TOP_LOGS)/image.log 2>&1

clean-top:
	rm -rf $(TOP_DIR)/results $(TOP_DIR)/reports $(TOP_DIR)/logs $(TOP_DIR)/objects $(TOP_DIR)/stamps

# hand-off views for chip integration
# The parasitics are sign-off's extraction of the same layouts, so the hand-off is made after 'make signoff'.
# The folders below may be pointed at other copies of the results (make handoff HANDOFF_BUILD= ...).
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_TOP_STAGE ?= 7_eco
HANDOFF_PART_RESULTS ?= $(PART_RESULTS)
HANDOFF_PART_VIEWS ?= $(TOP_VIEWS)
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/$(TOP)
HANDOFF_PART_SIGNOFF ?= $(HANDOFF_SIGNOFF)/$(PART)
HANDOFF_BUILD ?= top-eco partition-views
# One reference pin serves every corner of a mode, where sign-off takes the nearest pin at each corner apart.
# That moved the partition's scan port slacks by 12 ps in shift, so the read-back allows 20 ps.
HANDOFF_TOLERANCE_NS ?= 0.020

HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_TOP := $(HANDOFF_DIR)/$(TOP)
HANDOFF_PART := $(HANDOFF_DIR)/$(PART)
HANDOFF_PHY := $(HANDOFF_DIR)/dphy_rx
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift

# corner names: the kit's memories have their fast view at -55 C, and the partition's views are named short
handoff_sram = $(if $(filter fast%,$(1)),fast_1p32V_m55C,$(1))
handoff_short = $(firstword $(subst _, ,$(1)))
handoff_part_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(PART_SRAM_LIB)_$(call handoff_sram,$(1)).lib
handoff_top_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib views/dphy_rx_$(1).lib \
  $(SRAM_DIR)/lib/$(LOOKUP_SRAM)_$(call handoff_sram,$(1)).lib $(HANDOFF_PART)/$(PART)_$(1).lib
handoff_spef = $(1)/parasitics/$(2).spef
handoff_top = $(HANDOFF_TOP_RESULTS)/$(HANDOFF_TOP_STAGE)

.PHONY: handoff handoff-files handoff-top-views handoff-sdc handoff-read-back handoff-north-pins handoff-spare-cells \
  signoff-tables doc-spare-cells
handoff: handoff-top-views handoff-read-back
	$(MAKE) --no-print-directory handoff-north-pins handoff-spare-cells handoff-phy-views
	@cd $(HANDOFF_DIR) && find . -type f -not -path './logs/*' | sort

# sign-off's reports must come from these layouts and partition views, or their parasitics and slacks are others'
# The keys are the files as the release's sign-off configuration names them.
HANDOFF_PART_INPUTS = --input build/$(PART)/results/7_eco.def=$(HANDOFF_PART_RESULTS)/7_eco.def
HANDOFF_TOP_INPUTS = --input $(TOP_RESULTS)/7_eco.def=$(handoff_top).def \
  --input $(TOP_VIEWS)/$(PART).lef=$(HANDOFF_PART_VIEWS)/$(PART).lef \
  $(foreach corner,slow typ fast,--input $(TOP_VIEWS)/$(PART)_$(corner).lib=$(HANDOFF_PART_VIEWS)/$(PART)_$(corner).lib)

# layouts, netlists, the partition's abstract and timing views, parasitics and the receiver's views
define handoff_corner_files
	cp $(HANDOFF_PART_VIEWS)/$(PART)_$(call handoff_short,$(1)).lib $(HANDOFF_PART)/$(PART)_$(1).lib
	cp $(call handoff_spef,$(HANDOFF_PART_SIGNOFF),$(1)) $(HANDOFF_PART)/$(PART)_$(1).spef
	cp $(call handoff_spef,$(HANDOFF_TOP_SIGNOFF),$(1)) $(HANDOFF_TOP)/$(TOP)_$(1).spef

endef

# The netlist keeps the antenna diodes, whose pins sign-off times and the SPEF names, and leaves out filler
# and tap cells.
define handoff_netlist
	HANDOFF_ODB=$(1).odb HANDOFF_OUT=$(2) HANDOFF_PHYSICAL='sg13g2_fill_*' \
	  $(PNR) flow/handoff/netlist.tcl > $(HANDOFF_LOGS)/netlist_$(notdir $(2)).log 2>&1
endef

handoff-files: $(HANDOFF_BUILD)
	python3 flow/handoff/compare_timing.py --report $(HANDOFF_PART_SIGNOFF)/report.json $(HANDOFF_PART_INPUTS)
	python3 flow/handoff/compare_timing.py --report $(HANDOFF_TOP_SIGNOFF)/report.json $(HANDOFF_TOP_INPUTS)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF_PART) $(HANDOFF_PHY) $(HANDOFF_LOGS)
	cp $(handoff_top).gds $(HANDOFF_TOP)/$(TOP).gds
	$(call handoff_netlist,$(handoff_top),$(HANDOFF_TOP)/$(TOP).v)
	cp $(HANDOFF_PART_RESULTS)/7_eco.gds $(HANDOFF_PART)/$(PART).gds
	$(call handoff_netlist,$(HANDOFF_PART_RESULTS)/7_eco,$(HANDOFF_PART)/$(PART).v)
	cp $(HANDOFF_PART_VIEWS)/$(PART).lef $(HANDOFF_PART)/$(PART).lef
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_files,$(corner)))
	cp $(PHY_VIEWS) model/dphy_rx_model.sv $(HANDOFF_PHY)

# the top's timing views, one corner a session, with its abstract
define handoff_top_view
	HANDOFF_LIBS="$(call handoff_top_libs,$(1))" HANDOFF_ODB=$(handoff_top).odb \
	  HANDOFF_SPEF=$(HANDOFF_TOP)/$(TOP)_$(1).spef HANDOFF_SDC=$(TOP_SDC) \
	  HANDOFF_SDC_COPY=$(HANDOFF_LOGS)/$(TOP)_$(1)_view.sdc HANDOFF_LIBRARY=$(TOP)_$(1) \
	  HANDOFF_OUT=$(HANDOFF_TOP)/$(TOP)_$(1).lib $(2) $(PNR) flow/handoff/liberty.tcl > $(HANDOFF_LOGS)/liberty_$(1).log 2>&1

endef

handoff-top-views: handoff-files
	$(call handoff_top_view,slow_1p08V_125C,HANDOFF_LEF=$(HANDOFF_TOP)/$(TOP).lef)
	$(call handoff_top_view,typ_1p20V_25C)
	$(call handoff_top_view,fast_1p32V_m40C)

# constraints of each mode with the port budgets resolved, written with every corner loaded
define handoff_sdc
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call $(3),$(corner))") \
	  HANDOFF_NETLIST=$(2)/$(1).v HANDOFF_DESIGN=$(1) HANDOFF_SPEF=$(2)/$(1)_%s.spef \
	  HANDOFF_SDC=constraints/$(1).$(4).sdc HANDOFF_OUT=$(2)/$(1).$(4).sdc \
	  $(PNR) flow/handoff/write_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(4).log 2>&1

endef

handoff-sdc: handoff-files
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_sdc,$(PART),$(HANDOFF_PART),handoff_part_libs,$(mode))\
	  $(call handoff_sdc,$(TOP),$(HANDOFF_TOP),handoff_top_libs,$(mode)))
	@! grep -n -E '^[[:space:]]*(source|read_sdc)[[:space:]]' $(HANDOFF_TOP)/*.sdc $(HANDOFF_PART)/*.sdc

# the handed files alone, read in a fresh session for every mode and corner, against sign-off's slacks
# This runs in OpenSTA, the timer of sign-off. The router's timer takes the early clock arrival at an output's
# reference pin where OpenSTA takes the late one, which moved port slacks by up to 50 ps.
HANDOFF_TIMER ?= sta -no_init -no_splash -threads $(THREADS) -exit

define handoff_read_back
	HANDOFF_LIBS="$(3)" HANDOFF_NETLIST=$(2)/$(1).v HANDOFF_DESIGN=$(1) HANDOFF_SPEF=$(2)/$(1)_$(5).spef \
	  HANDOFF_SDC=$(2)/$(1).$(4).sdc HANDOFF_MODE=$(4) HANDOFF_CORNER=$(5) \
	  $(HANDOFF_TIMER) flow/handoff/read_back.tcl > $(HANDOFF_LOGS)/read_back_$(1)_$(4)_$(5).log 2>&1

endef

handoff-read-back: handoff-sdc
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_read_back,$(PART),$(HANDOFF_PART),$(call handoff_part_libs,$(corner)),$(mode),$(corner))\
	  $(call handoff_read_back,$(TOP),$(HANDOFF_TOP),$(call handoff_top_libs,$(corner)),$(mode),$(corner))))
	@(status=0; \
	  echo $(PART); python3 flow/handoff/compare_timing.py --report $(HANDOFF_PART_SIGNOFF)/report.json \
	    $(HANDOFF_PART_INPUTS) --tolerance-ns $(HANDOFF_TOLERANCE_NS) $(HANDOFF_LOGS)/read_back_$(PART)_*.log || status=1; \
	  echo $(TOP); python3 flow/handoff/compare_timing.py --report $(HANDOFF_TOP_SIGNOFF)/report.json \
	    $(HANDOFF_TOP_INPUTS) --tolerance-ns $(HANDOFF_TOLERANCE_NS) $(HANDOFF_LOGS)/read_back_$(TOP)_*.log || status=1; \
	  exit $$status) | tee $(HANDOFF_LOGS)/read_back.txt; exit $${PIPESTATUS[0]}

# north pin order of the top, against the specification's
handoff-north-pins:
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/north_pins.csv
	python3 flow/handoff/north_pins.py --def $(handoff_top).def --out $(HANDOFF_DIR)/north_pins.csv

# spare cells of both levels, as the committed table lists them
handoff-spare-cells:
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(HANDOFF_DIR)/spare_cells.csv
	python3 flow/handoff/spare_cells.py --def $(PART)=$(HANDOFF_PART_RESULTS)/7_eco.def \
	  --def $(TOP)=$(handoff_top).def --out $(HANDOFF_DIR)/spare_cells.csv

# the committed spare table, written from the final layouts
doc-spare-cells: handoff-spare-cells
	cp $(HANDOFF_DIR)/spare_cells.csv doc/spare_cells.csv

# tables and views that sign-off compares with the committed ones, made before it runs
# A wrong pin order or spare list leaves no table, which sign-off then reports, so the other steps still run.
signoff-tables:
	-$(MAKE) --no-print-directory handoff-north-pins
	-$(MAKE) --no-print-directory handoff-spare-cells
	$(MAKE) --no-print-directory handoff-phy-views

# the receiver's committed views against a rebuild from their generator
.PHONY: handoff-phy-views
handoff-phy-views:
	@rm -rf $(HANDOFF_DIR)/rebuilt && mkdir -p $(HANDOFF_DIR)/rebuilt
	tclsh $(TOP_FLOW)/write_phy_views.tcl $(HANDOFF_DIR)/rebuilt

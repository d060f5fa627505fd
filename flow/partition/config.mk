ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = column_partition
export DESIGN_NICKNAME = column_partition
export SDC_FILE = $(ROOT)/constraints/column_partition.func.sdc
export TIMING_SDC = $(SDC_FILE)
export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/partition/*.sv))

# libraries and views
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(TYP_LIB_FILES)

# parasitics
export LAYER_PARASITICS_FILE = $(ROOT)/flow/scripts/layer_parasitics.tcl

# The clock gates are the kit's sg13g2_slgcp_1, which the platform bars. Placement, the tree and repair
# must be free to size and legalize them, so the platform's list is replaced by one without it.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# floorplan
export DIE_AREA = 0 0 1580 1260
export CORE_AREA = 4.8 3.78 1574.88 1254.96
export MAKE_TRACKS = $(ROOT)/flow/scripts/tracks.tcl
export FASTROUTE_TCL = $(ROOT)/flow/partition/fastroute.tcl
export FOOTPRINT_TCL = $(ROOT)/flow/partition/pins.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/partition/floorplan.tcl
export MACRO_PLACE_HALO = 5 5
export PDN_TCL = $(ROOT)/flow/partition/pdn.tcl

# placement
# Pins are fixed in the floorplan, so the chains are stitched after the one global placement.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/scripts/post_place.tcl
export SCAN_CHAINS = clk_core scan_in[0] scan_out[0] clk_core scan_in[1] scan_out[1]
export HFN_DRIVERS = *reset*.u_bypass
export HFN_PORTS = scan_en
# spares: a cluster in every 350 um tile that holds 3% of the logic cells
export SPARE_TILE = 350
export SPARE_SHARE = 0.03
export SPARE_CLOCK = clk_core

# clock tree
# The arguments replace the flow's own, so the cluster size that keeps the leaves within the library's
# fanout limit of 8 is given here again. Without a skew bound the tree builder spends skew on setup, and
# the port registers and the banks' hold then depend on it.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROOT)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
# The capacities are read again before global routing, since the database keeps those of the floorplan.
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/partition/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# decap cells break the kit's Metal1 spacing rule, so the rows are filled with plain fill cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# final report
export POST_FINAL_REPORT_TCL = $(ROOT)/flow/scripts/final_corners.tcl

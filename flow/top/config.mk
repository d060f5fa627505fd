ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = pyrenees_tcon
export DESIGN_NICKNAME = pyrenees_tcon
export PLATFORM = ihp-sg13g2

# constraints and sources; synthesis writes the netlist into the results folder
export SDC_FILE = $(ROOT)/constraints/pyrenees_tcon.func.sdc
export TIMING_SDC = $(SDC_FILE)
export FLOW_SCAN_EN_FREE = 1
export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv))

# macros: receiver, lookup memories and the hardened partition
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LOOKUP_SRAM = RM_IHPSG13_1P_256x16_c2_bm_bist
PARTITION_VIEWS ?= $(ROOT)/build/pyrenees_tcon/partition_views
PARTITION_LEF = $(wildcard $(PARTITION_VIEWS)/column_partition.lef)

export ADDITIONAL_LEFS = $(ROOT)/views/dphy_rx.lef \
                         $(SRAM_VIEWS)/lef/$(LOOKUP_SRAM).lef \
                         $(PARTITION_LEF)
export ADDITIONAL_SLOW_LIBS = $(ROOT)/views/dphy_rx_slow_1p08V_125C.lib \
                              $(SRAM_VIEWS)/lib/$(LOOKUP_SRAM)_slow_1p08V_125C.lib \
                              $(wildcard $(PARTITION_VIEWS)/column_partition_slow.lib)
export ADDITIONAL_FAST_LIBS = $(ROOT)/views/dphy_rx_fast_1p32V_m40C.lib \
                              $(SRAM_VIEWS)/lib/$(LOOKUP_SRAM)_fast_1p32V_m55C.lib \
                              $(wildcard $(PARTITION_VIEWS)/column_partition_fast.lib)
export ADDITIONAL_TYP_LIBS = $(ROOT)/views/dphy_rx_typ_1p20V_25C.lib \
                             $(SRAM_VIEWS)/lib/$(LOOKUP_SRAM)_typ_1p20V_25C.lib \
                             $(wildcard $(PARTITION_VIEWS)/column_partition_typ.lib)
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(LOOKUP_SRAM).gds
export LOAD_ADDITIONAL_FILES = 0
export CORNERS = slow fast

# parasitics
export LAYER_PARASITICS_FILE = $(ROOT)/flow/scripts/layer_parasitics.tcl
export POST_FINAL_REPORT_TCL = $(ROOT)/flow/scripts/final_extraction.tcl

# floorplan
export DIE_AREA = 0 0 6400 1642
# The core runs up to the north edge, so that two rows above the partitions hold the column ports' buffers.
export CORE_AREA = 10 10 6390 1642
export MAKE_TRACKS = $(ROOT)/flow/scripts/tracks.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/top/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(ROOT)/flow/top/pins.tcl
export TAPCELL_TCL = $(ROOT)/flow/top/rows.tcl
export PDN_TCL = $(ROOT)/flow/top/pdn.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scripts/scan_replace.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(ROOT)/flow/scripts/post_global_place.tcl
export SCAN_CHAINS = clk_core scan_in[8] scan_out[8] clk_byte scan_in[9] scan_out[9] clk_apb scan_in[10] scan_out[10]
export HFN_DRIVERS = *reset*.u_bypass
export HFN_PORTS = scan_en scan_mode rst_core_n
# The scan enable, scan mode and core reset reach all four partitions, so a leaf whose loads lie further apart
# than this is split, and the long wires are left to the upper levels' stronger buffers.
export HFN_LEAF_SPAN = 300
# No net above the leaves spans more than this either, and repeaters carry the root across the die, since the
# ports sit at the east edge and a single net from there broke the 0.75 ns slew limit by up to 1.7 ns.
export HFN_UPPER_SPAN = 1600
# spares: a cluster in every 400 um tile of the strip that holds 3% of the logic cells, one under the middle
# of each partition's south pins, where the broadcast registers drive it, and one beside the APB read
# registers at the east edge
export SPARE_TILE = 400
export SPARE_SHARE = 0.03
export SPARE_SITES = 707 330 2307 330 3907 330 5507 330 6300 200
export SPARE_CLOCK = clk_core
export POST_DETAIL_PLACE_TCL = $(ROOT)/flow/top/plain_names.tcl

# clock tree
# CTS_ARGS replaces the flow's own tree options, so the cluster size is repeated here: the kit's fanout limit
# of 8 holds on clock nets too. The skew bound keeps the tree builder from spending skew on timing. Sinks'
# insertion delays from the partition views are balanced by default. The tool options (CTS_TOOL_ARGS) keep the
# tree builder from copying the byte clock mux, whose output carries the generated clocks of the byte domain.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -repair_clock_nets $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROOT)/flow/top/post_cts.tcl
# Hold is repaired with a margin, since the lookup memories' inputs need 0.6 ns of hold at the slow corner.
# Of a margin of 0.1 ns, 0.053 ns was left on those inputs at sign-off's fast corner, and of 0.13 ns, 0.065 ns.
export HOLD_SLACK_MARGIN = 0.13

# routing
export FASTROUTE_TCL = $(ROOT)/flow/top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/top/partition_antennas.tcl
# Wide filler first: sg13g2_fill_8 draws a fifth as many shapes per um as sg13g2_fill_1, and the mostly empty strip's
# filler is most of what the decks read.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# rows where no cell stands are cut first, so that filler stays near the cells
export PRE_FILLCELL_TCL = $(ROOT)/flow/top/trim_rows.tcl

# place and route
export OPENROAD_EXE := $(shell command -v laypnr)
PNR = $(OPENROAD_EXE) -no_init -no_splash -threads $(THREADS) -exit

# clock tree: no copies of gates in the clock network, so that the clock muxes keep the one output on which the
# constraints define their generated clocks
export CTS_TOOL_ARGS = -no_gate_clones

# ECO round: no cell moves or new placement, no rebuilt logic, no register copies, and no hold padding at ends
# that already meet the target
ECO_REPAIR_OPTIONS = -skip_cell_moves -skip_placing_again -skip_remap -copy_registers off -hold_missed_only

# synthesis
SYNTH = EDA_NO_STAMP=1 gatesyn $(ROOT)/tools/synth.tcl

# runs repeat exactly only with a fixed thread count
THREADS ?= 4
export NUM_CORES = $(THREADS)

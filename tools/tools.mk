# place and route
export OPENROAD_EXE := $(shell command -v laypnr)
PNR = $(OPENROAD_EXE) -no_init -no_splash -threads $(THREADS) -exit

# synthesis
SYNTH = EDA_NO_STAMP=1 gatesyn $(ROOT)/tools/synth.tcl

# runs repeat exactly only with a fixed thread count
THREADS ?= 4
export NUM_CORES = $(THREADS)

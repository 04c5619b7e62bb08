# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)
SYNTH_RUN = gatesyn tools/synth.tcl

# placement and routing
LAYOUT_VERSION := $(shell laypnr --version 2>&1 | head -1)
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit

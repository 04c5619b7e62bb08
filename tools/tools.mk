# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)
SYNTH_RUN = gatesyn tools/synth.tcl

# placement and routing
LAYOUT_VERSION := $(shell laypnr --version 2>&1 | head -1)
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit

# Extraction for timing keeps the via resistance in the parasitics and grounds the couplings at their full value.
export EXTRACT_OPTIONS := -for_timing

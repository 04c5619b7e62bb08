# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -1)
SYNTH_RUN = gatesyn tools/synth.tcl

# placement and routing
LAYOUT_VERSION := $(shell laypnr --version 2>&1 | head -1)
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit

# Extraction for timing keeps the via resistance in the parasitics and grounds the couplings at their full value.
export EXTRACT_OPTIONS := -for_timing

# timing settings of the hand-off views, sourced after the layout and its parasitics are read
VIEW_TIMING := $(abspath tools/view_timing.tcl)

# hold repair of the post-route hold stage on the missed ends alone, where HOLD_MISSED_ONLY is set
HOLD_REPAIR_MISSED := -hold_missed_only

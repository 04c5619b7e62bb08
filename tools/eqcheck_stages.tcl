# synthesize is wrapped to add -stages, which leaves the netlist as it is, so that synth.tcl and the content sums
# of the flow stay unchanged
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -stages $::env(STAGES_DIR)
}

source [file dirname [info script]]/synth.tcl

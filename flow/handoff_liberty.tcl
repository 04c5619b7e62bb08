source [file dirname [info script]]/handoff_libraries.tcl
set corner $::env(HANDOFF_CORNER)
set pvt [dict get {slow SS fast FF} $corner]
read_corner_libraries $corner
read_final_layout $corner

# constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the model, so a copy of the functional
# constraints without set_driving_cell is made for it.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set undriven $build/handoff_undriven_$pvt.sdc
set target [open $undriven w]
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $target
if {!$dropped} {
    error "handoff: no set_driving_cell in $::env(SDC_FILE) to drop"
}

set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $undriven
write_timing_model -library_name ${top}_$pvt -cell_name $top $handoff/${top}_$pvt.lib
if {[info exists ::env(HANDOFF_OUTPUT_ARCS)]} {
    source [file dirname [info script]]/handoff_output_arcs.tcl
}

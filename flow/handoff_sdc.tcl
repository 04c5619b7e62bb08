source [file dirname [info script]]/handoff_libraries.tcl
read_corner_libraries {slow fast}
read_final_layout {slow fast}

# project constraints of the mode on the built tree, with both corners loaded so that the reference pin of the
# port delays suits each of them
set mode $::env(HANDOFF_MODE)
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set written $build/handoff_${mode}_written.sdc
write_sdc -digits 6 $written

# write_sdc names the slow library in each driving cell, which would bind the copy to that corner, so the name
# is dropped as in the project's constraints.
set source [open $written]
set lines [split [read $source] "\n"]
close $source
set target [open $handoff/${top}_$mode.sdc w]
puts $target "# $top constraints of mode $mode, written by make handoff from constraints/$top.sdc"
puts $target "# on the final layout; times in ps, capacitance in fF"
foreach line $lines {
    if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} {
        continue
    }
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    puts $target $line
}
close $target

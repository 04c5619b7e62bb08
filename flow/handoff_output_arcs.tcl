# The model writer follows no cell arc that starts at an output pin, such as the full adder's CON to SN, which the
# block's timing and sign-off follow. Each port's worst arc is timed with and without those arcs, and the model's
# table of that port and edge moves by the difference, measured with the ports' slews at zero.
proc port_slacks {} {
    set found {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set direction [get_property $port direction]
        foreach edge {rise fall} {
            foreach side {max min} {
                if {$direction eq "input"} {
                    set path [lindex [find_timing_paths -${edge}_from $port -path_delay $side] 0]
                    set clock endpoint_clock
                } else {
                    set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
                    set clock startpoint_clock
                }
                if {$path eq ""} continue
                set clock [get_property $path $clock]
                dict set found [list [get_full_name $port] $direction $edge $side] \
                    [list [get_property $path slack] [expr {$clock eq "" ? "-" : [get_full_name $clock]}]]
            }
        }
    }
    return $found
}

# cell arcs from an output pin, one instance of each master
proc output_pin_arcs {} {
    set arcs {}
    set seen {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[dict exists $seen $master]} continue
        dict set seen $master 1
        foreach pin [get_pins -quiet [get_full_name $inst]/*] {
            if {[get_property $pin direction] ne "output"} continue
            foreach arc [get_timing_edges -from $pin] {
                set to [get_property $arc to_pin]
                if {[get_full_name [get_cells -of_objects $to]] eq [get_full_name $inst]} {
                    dict set arcs [list $master [get_property $pin lib_pin_name] [get_property $to lib_pin_name]] 1
                }
            }
        }
    }
    return [dict keys $arcs]
}

set with_arcs [port_slacks]
set arcs [output_pin_arcs]
foreach arc $arcs {
    lassign $arc master from to
    set_disable_timing -from $from -to $to [get_cells -filter "ref_name == $master" *]
}
set without_arcs [port_slacks]
foreach arc $arcs {
    lassign $arc master from to
    unset_disable_timing -from $from -to $to [get_cells -filter "ref_name == $master" *]
}

set offsets_file $build/handoff_offsets_$pvt.txt
set offsets [open $offsets_file w]
set count 0
dict for {key value} $with_arcs {
    lassign $value slack clock
    set difference [expr {[lindex [dict get $without_arcs $key] 0] - $slack}]
    if {abs($difference) >= 0.005} {
        puts $offsets [concat $key [list $clock [format %.3f $difference]]]
        incr count
    }
}
close $offsets
puts "handoff: [llength $arcs] cell arcs from output pins ([join [lmap arc $arcs {join $arc /}] {, }]),\
    $count port arcs move"
if {$count} {
    puts [exec python3 [file dirname [info script]]/liberty_offsets.py $handoff/${top}_$pvt.lib $offsets_file]
}

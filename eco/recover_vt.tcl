set stage vt
source [file dirname [info script]]/recover_common.tcl

extract
set start_slack [report_scenes start]
stage_done timing

proc vt_counts {} {
    set counts {L 0 SL 0}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[physical_only $inst] || [regexp {^(FILLER|DECAP|TAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(S?L)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}
puts "recover vt: before [vt_counts]"

# candidates: SLVT logic cells off the clock network whose worst setup path keeps the margin and more
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}
proc setup_slack {pin} {
    set slack [get_property [get_pins $pin] slack_max]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return $slack
}
set candidates {}
set constant [constant_tree]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|DECAP|TAP)} $master]
            || [dict exists $constant [$inst getName]]} continue
    set pin [output_pin $inst]
    if {$pin eq "" || [[[$inst findITerm [lindex [split $pin /] end]] getNet] getSigType] eq "CLOCK"} continue
    if {[string match ICG* $master]} continue
    # A cell without a timed path, such as one that case analysis holds constant in both modes, stays: the layout
    # tool checks no slew there, while sign-off does.
    set slack [setup_slack $pin]
    if {$slack >= 1e8} continue
    lappend candidates [list $inst $slack]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "recover vt: [llength $candidates] SLVT cells off the clock network and the constant trees"

# Swaps go in rounds from the cell with most slack down. After each round the paths below the margin give back
# the swapped cells that they pass, until none is left below it.
proc lvt_of {master} {
    return [regsub {_SL$} $master {_L}]
}
proc slvt_of {master} {
    return [regsub {_L$} $master {_SL}]
}
set swapped {}
set refused {}
proc swap {inst master} {
    replace_cell [$inst getName] $master
}
# The swaps keep 2 ps more than the margin, since the downsizing routes nets again beside paths that it leaves
# alone, which moved one such path by 1.3 ps in the third chain run.
set later_routing 2.0
# Where the hold stage repaired the missed ends alone, no hold slack is left in hand for the longer hold time of a
# register taken to LVT (rec_data[59] into u_window.write_data[59] fell from 4.2 to 3.6 ps at FF), so hold paths
# below the margin give back as well.
proc paths_below {} {
    set paths [find_timing_paths -path_delay max -scenes {slow shift_slow} \
        -slack_max [expr {$::setup_margin + $::later_routing}] \
        -group_path_count 100000 -endpoint_path_count 1]
    if {[info exists ::env(RECOVER_HOLD_MISSED)]} {
        lappend paths {*}[find_timing_paths -path_delay min -scenes {fast shift_fast slow shift_slow} \
            -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1]
    }
    return $paths
}
# The swapped cells on a path are given back first, and the others on its nets only when none is left on it.
proc path_cells {path} {
    lsort -unique [lmap point [get_property $path points] {
        get_full_name [get_cells -of_objects [get_property $point pin]]
    }]
}

# A path can also slow down through the loads that a swapped cell puts on its nets, and through the slew that a
# side input passes on, so every cell on the nets of the path's cells counts.
proc path_neighbours {path} {
    set names {}
    foreach point [get_property $path points] {
        set iterm [$::block findITerm [get_full_name [get_property $point pin]]]
        if {$iterm eq "NULL"} continue
        foreach net [signal_nets [$iterm getInst]] {
            foreach other [$net getITerms] {
                dict set names [[$other getInst] getName] 1
            }
        }
    }
    return [dict keys $names]
}
set returned 0
foreach floor {60 40 25 15} {
    set round 0
    foreach entry $candidates {
        lassign $entry inst slack
        if {[dict exists $swapped [$inst getName]] || [dict exists $refused [$inst getName]]} continue
        set pin [output_pin $inst]
        if {[setup_slack $pin] < $setup_margin + $later_routing + $floor} continue
        swap $inst [lvt_of [[$inst getMaster] getName]]
        dict set swapped [$inst getName] $inst
        incr round
    }
    set passes 0
    while 1 {
        set given 0
        set below [paths_below]
        foreach reach {path_cells path_neighbours} {
            foreach path $below {
                foreach name [$reach $path] {
                    if {[dict exists $swapped $name]} {
                        set inst [dict get $swapped $name]
                        swap $inst [slvt_of [[$inst getMaster] getName]]
                        dict unset swapped $name
                        dict set refused $name 1
                        incr returned
                        incr given
                    }
                }
            }
            if {$given} break
        }
        if {!$given} break
        if {[incr passes] > 50} {
            error "recover vt: paths stay below the margin after 50 passes"
        }
    }
    puts "recover vt: floor $floor ps, $round swapped, [dict size $swapped] kept in all, $returned given back so far"
}
# The layout tool's slews run a few ps below sign-off's. A swapped cell whose loads see more than 300 ps, against
# the 320 ps limit at SS, goes back to SLVT.
set slewed 0
dict for {name inst} $swapped {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
            if {[string is double -strict $slew] && $slew > 300.0} {
                swap $inst [slvt_of [[$inst getMaster] getName]]
                dict unset swapped $name
                incr slewed
                break
            }
        }
        break
    }
}
puts "recover vt: $slewed swaps given back for slews over 300 ps"
stage_done swap
puts "recover vt: after [vt_counts]"

# A change of threshold keeps the footprint and pins, so no net is routed again.
finish_stage 0

set stage size
source [file dirname [info script]]/recover_common.tcl

extract
set start_slack [report_scenes start]
stage_done timing

# smaller cells of the same family, threshold and pins, smallest first
proc family {master} {
    if {[regexp {^([A-Z0-9]+?[A-Z0-9]*?)(x[0-9p]+f?|xp[0-9]+)_ASAP7_75t_(S?L)$} $master -> base drive vt]} {
        return [list $base $vt]
    }
    return ""
}
proc pin_names {master} {
    lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}
proc area {master} {
    expr {[$master getWidth] * [$master getHeight]}
}
set smaller {}
set by_family {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set key [family [$master getName]]
        if {$key ne "" && [$master getType] eq "CORE"} {
            dict lappend by_family $key $master
        }
    }
}
# Sizes below x1 are kept to the two-input XOR and XNOR, whose pins the router reached in trials.
proc allowed {name} {
    if {[string match *xp33_* $name]} {
        return 0
    }
    if {[regexp {xp[0-9]+_} $name]} {
        return [regexp {^X(N)?OR2xp5_} $name]
    }
    return 1
}
dict for {key masters} $by_family {
    foreach master $masters {
        set options {}
        foreach other $masters {
            if {$other ne $master && [area $other] < [area $master] && [allowed [$other getName]]
                    && [pin_names $other] eq [pin_names $master]} {
                lappend options [list [$other getName] [area $other]]
            }
        }
        if {[llength $options]} {
            dict set smaller [$master getName] [lmap option [lsort -integer -index 1 $options] {lindex $option 0}]
        }
    }
}

# candidates: logic cells off the clock network, hold cells and port buffers aside
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}
proc setup_slack {inst} {
    set slack [get_property [get_pins [$inst getName]/[[[output_pin $inst] getMTerm] getName]] slack_max]
    if {![string is double -strict $slack]} {
        return 1e9
    }
    return $slack
}
set candidates {}
set constant [constant_tree]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $smaller $master] || [regexp {^hold\d+$} [$inst getName]]
            || [dict exists $constant [$inst getName]]} continue
    set output [output_pin $inst]
    if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} continue
    # port buffers keep their size, and so the port timing
    set port 0
    foreach net [signal_nets $inst] {
        if {[llength [$net getBTerms]]} {
            set port 1
        }
    }
    if {$port} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} continue
    # A cell without a timed path, such as one that case analysis holds constant in both modes, stays: the layout
    # tool checks no slew there, while sign-off does.
    set slack [setup_slack $inst]
    if {$slack >= 1e8} continue
    lappend candidates [list $inst $slack]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "recover size: [llength $candidates] cells with a smaller size"

# Sizes go down in rounds from the cell with most slack. After each round the setup paths below the margin, and
# the hold paths below theirs, give back the cells that they pass, and cells whose nets break a slew or
# capacitance limit give theirs back too.
set start_masters [current_masters]
set resized {}
set refused {}
# A cell given back is not tried again.
proc restore {name} {
    replace_cell $name [dict get $::start_masters $name]
    dict unset ::resized $name
    dict set ::refused $name 1
    incr ::returned
}
# Before routing, setup keeps 5 ps more than the margin for the wires of the new pins, which took up to 5 ps from
# the worst path in the first run.
set route_allowance 5.0
proc paths_below {{allowance 0}} {
    concat [find_timing_paths -path_delay max -scenes {slow shift_slow} -slack_max [expr {$::setup_margin + $allowance}] \
        -group_path_count 100000 -endpoint_path_count 1] \
        [find_timing_paths -path_delay min -scenes {fast shift_fast} -slack_max $::hold_margin \
        -group_path_count 100000 -endpoint_path_count 1]
}
# drivers of the nets where a slew or capacitance limit is broken
proc limit_offenders {} {
    set file $::reports/recover_size_limits.rpt
    report_check_types -max_slew -max_capacitance -violators > $file
    set handle [open $file]
    set names {}
    foreach line [split [read $handle] \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [lindex $line 0]
        set iterm [$::block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                lappend names [[$other getInst] getName]
            }
        }
    }
    close $handle
    return [lsort -unique $names]
}
# The resized cells on a path are given back first, and the others on its nets only when none is left on it.
proc path_cells {path} {
    lsort -unique [lmap point [get_property $path points] {
        get_full_name [get_cells -of_objects [get_property $point pin]]
    }]
}

# A path can also slow down through the loads that a resized cell puts on its nets, and through the slew that a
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
set limits_before [llength [limit_offenders]]
foreach floor {60 40 25 15} {
    set round 0
    foreach entry $candidates {
        lassign $entry inst slack
        set name [$inst getName]
        if {[dict exists $resized $name] || [dict exists $refused $name]
                || [setup_slack $inst] < $setup_margin + $route_allowance + $floor} continue
        replace_cell $name [lindex [dict get $smaller [[$inst getMaster] getName]] 0]
        dict set resized $name 1
        incr round
    }
    set passes 0
    while 1 {
        set given 0
        set below [paths_below $route_allowance]
        foreach reach {path_cells path_neighbours} {
            foreach path $below {
                foreach name [$reach $path] {
                    if {[dict exists $resized $name]} {
                        restore $name
                        incr given
                    }
                }
            }
            if {$given} break
        }
        foreach name [limit_offenders] {
            if {[dict exists $resized $name]} {
                restore $name
                incr given
            }
        }
        if {!$given} break
        if {[incr passes] > 50} {
            error "recover size: paths stay below the margins after 50 passes"
        }
    }
    puts "recover size: floor $floor ps, $round resized, [dict size $resized] kept in all, $returned given back so far"
}
# The layout tool's slews run a few ps below sign-off's, which found a load of a downsized inverter 4 ps over the
# 320 ps limit at SS. A resized cell whose loads see more than 300 ps gets its size back.
proc slew_offenders {names} {
    set offenders {}
    foreach name $names {
        set output [output_pin [$::block findInst $name]]
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {[string is double -strict $slew] && $slew > 300.0} {
                lappend offenders $name
                break
            }
        }
    }
    return $offenders
}
set slewed [slew_offenders [dict keys $resized]]
foreach name $slewed {
    restore $name
}
puts "recover size: limit offenders $limits_before before, [llength [limit_offenders]] after,\
    [llength $slewed] cells given back for slews over 300 ps"
stage_done sizing
report_scenes sized

# A smaller cell stays at its origin, which keeps it legal, and its nets are routed again for the new pins.
open_edits
legalize_changed
set markers [route_touched [touched_nets $start_masters {}] size]
fill
stage_done routing

# The new pins' wires can cost a path more than the estimate did. Paths below a margin after routing give back
# their resized cells, which are routed again, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
    extract
    set routed_masters [current_masters]
    set names {}
    foreach reach {path_cells path_neighbours} {
        foreach path [paths_below] {
            foreach name [$reach $path] {
                if {[dict exists $resized $name]} {
                    dict set names $name 1
                }
            }
        }
        if {[dict size $names]} break
    }
    puts "recover size: routed round $round, [dict size $names] cells given back"
    if {![dict size $names]} {
        # The router also moves wires of nets beside the ones it routes again, which can slow a path with no resized
        # cell on it. Such a path takes SLVT back on its LVT cells, which needs no routing.
        set faster 0
        foreach path [paths_below] {
            foreach name [path_cells $path] {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [dict exists $constant $name]} continue
                set output [output_pin $inst]
                if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} continue
                set master [[$inst getMaster] getName]
                set swap [regsub {_L$} $master {_SL}]
                if {$swap ne $master && [$db findMaster $swap] ne "NULL"} {
                    replace_cell $name $swap
                    incr faster
                }
            }
        }
        puts "recover size: routed round $round, $faster cells on late paths back to SLVT"
        if {!$faster} break
        continue
    }
    open_edits
    foreach name [dict keys $names] {
        restore $name
    }
    legalize_changed
    set markers [route_touched [touched_nets $routed_masters {}] size_$round]
    fill
    stage_done routing_$round
}
finish_stage $markers

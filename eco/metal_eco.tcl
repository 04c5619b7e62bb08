set stage_input $::env(METAL_START)
set flow_dir [file normalize [file dirname [info script]]/../flow]
set eco_dir [file normalize [file dirname [info script]]]
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set output $::env(METAL_OUTPUT)
set gates_file [expr {[info exists ::env(METAL_GATES)] ? $::env(METAL_GATES) : "$eco_dir/keep_gates.txt"}]
set targets_file [expr {[info exists ::env(METAL_TARGETS)] ? $::env(METAL_TARGETS) : "$eco_dir/keep_taps.txt"}]
set check_file [expr {[info exists ::env(METAL_CHECK)] ? $::env(METAL_CHECK) : "$eco_dir/keep_check.txt"}]
# A tap net with less setup slack than this (ps) is taken only where no copy of its signal has more, since the new
# pin and wire slow its own paths. Among the others the one that arrives first at the spare is taken, with wire
# counted at about a picosecond a micron.
set tap_slack [expr {[info exists ::env(METAL_TAP_SLACK)] ? $::env(METAL_TAP_SLACK) : 40.0}]
set wire_ps [expr {[info exists ::env(METAL_WIRE_PS)] ? $::env(METAL_WIRE_PS) : 1.0}]
set began [clock seconds]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    error "metal eco: net [$net getName] has no driver"
}

proc write_netlist {path} {
    set physical {}
    foreach library [$::db getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $path
}

proc run_finder {arguments log} {
    set status [catch {exec python3 $::eco_dir/find_nets.py {*}$arguments > $log 2>@1} message]
    set handle [open $log]
    set text [read $handle]
    close $handle
    regexp -line {^find: \d+ targets.*$} $text summary
    if {$status || ![info exists summary]} {
        puts [join [lrange [split [string trim $text] \n] end-15 end] \n]
        error "metal eco: the function finder failed ($log)"
    }
    return $summary
}

# tap nets of the base, found by function
write_netlist $output.start.v
set summary [run_finder [list --netlist $output.start.v --targets $targets_file --taps $output.taps.tsv \
    --patterns 16384] $reports/metal_taps.rpt]
puts "metal eco: taps, $summary"
set taps {}
set handle [open $output.taps.tsv]
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] target polarity net_name
    dict lappend taps "$target $polarity" $net_name
}
close $handle

# gate table
set gates {}
set handle [open $gates_file]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    set reason ""
    if {[set mark [string first "#" $line]] >= 0} {
        set reason [string trim [string range $line [expr {$mark + 1}] end]]
        set line [string range $line 0 [expr {$mark - 1}]]
    }
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} continue
    lassign $fields name kind target
    set pins {}
    set stores inverse
    foreach field [lrange $fields 3 end] {
        if {![regexp {^([A-Z][A-Z0-9]*)=(\S+)$} $field -> pin signal]} {
            error "metal eco: line $number of $gates_file: $field is no PIN=SIGNAL"
        }
        if {$pin eq "QN"} {
            if {$kind ne "dff" || $signal ni {value inverse}} {
                error "metal eco: line $number of $gates_file: QN=$signal is for a dff, as value or inverse"
            }
            set stores $signal
        } else {
            dict set pins $pin $signal
        }
    }
    if {[dict exists $gates $name]} {
        error "metal eco: gate $name is named twice"
    }
    dict set gates $name [dict create kind $kind target $target pins $pins stores $stores reason $reason]
}
close $handle

# outputs of the rows, by net name
set outputs {}
dict for {name gate} $gates {
    set target [dict get $gate target]
    if {![regexp {^(pin|port):} $target]} {
        if {[dict exists $outputs $target] || [dict exists $taps "$target true"] || [dict exists $taps "$target inverse"]} {
            error "metal eco: net $target of gate $name is also another row's output or a tap"
        }
        dict set outputs $target $name
    }
}

# the pin that a splice row drives, by instance pin or by the port's buffer
proc splice_iterm {target} {
    if {[regexp {^pin:(.+)/([^/]+)$} $target -> inst_name pin]} {
        set inst [$::block findInst $inst_name]
    } elseif {[regexp {^port:(.+)/([^/]+)$} $target -> port pin]} {
        set bterm [$::block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "metal eco: no port $port"
        }
        set inst NULL
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
    } else {
        error "metal eco: $target is no pin"
    }
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "metal eco: no pin for $target"
    }
    return [$inst findITerm $pin]
}

# timing, so that the taps are taken off nets with slack
if {[info exists ::env(METAL_SPEF)]} {
    read_spef $::env(METAL_SPEF)
} else {
    extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
}

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {[llength $pin] != 1} {
        error "metal eco: timing has no pin $name"
    }
    return $pin
}

proc bounded {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : 1e6}]
}

# setup slack and latest arrival of a net's driver, in ps
proc net_timing {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [sta_pin $iterm]
            set arrival [expr {max([bounded [get_property $pin arrival_max_rise]],
                [bounded [get_property $pin arrival_max_fall]])}]
            return [list [bounded [get_property $pin slack_max]] $arrival]
        }
    }
    return {1e6 0}
}

# the net on the D pin of a register, by its RTL name
proc register_data_net {register} {
    foreach inst [$::block getInsts] {
        set prefix "$register\$"
        set name [string map {\\ ""} [$inst getName]]
        if {$name eq $register || [string equal -length [string length $prefix] $prefix $name]} {
            set iterm [$inst findITerm D]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
    }
    error "metal eco: no register $register with a D net"
}

# worst slew at a net's loads, in ps
proc net_slew {net} {
    set worst 0.0
    set timing_net [get_nets -quiet [string map {\[ \\\[ \] \\\]} [$net getName]]]
    foreach pin [get_pins -quiet -of_objects $timing_net -filter "direction == input"] {
        set worst [expr {max($worst, [bounded [get_property $pin slew_max]])}]
    }
    return $worst
}

# highest routing level of a net's wiring, 0 where it has none
set metal_top_layer [expr {[info exists ::env(METAL_TOP_LEVEL)] ? $::env(METAL_TOP_LEVEL) : 5}]
proc top_layer {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set top 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            set top [$layer getRoutingLevel]
        }
    }
    return $top
}

# Each signal keeps the copies with enough slack, or its best copy where none has.
set candidates {}
set slacks {}
dict for {name gate} $gates {
    dict for {pin signal} [dict get $gate pins] {
        if {$signal in {old low clk ring_clk} || [dict exists $outputs $signal] || [dict exists $candidates $signal]
                || [string match d:* $signal]} {
            continue
        }
        set key [expr {[string index $signal 0] eq "!" ? "[string range $signal 1 end] inverse" : "$signal true"}]
        if {![dict exists $taps $key]} {
            error "metal eco: gate $name pin $pin: no net for $signal"
        }
        set scored {}
        foreach net_name [dict get $taps $key] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "metal eco: tap net $net_name is not in the database"
            }
            lassign [net_timing $net] slack arrival
            dict set slacks $net_name [list $slack $arrival]
            lappend scored [list $net $slack]
        }
        set scored [lsort -real -decreasing -index 1 $scored]
        set kept {}
        foreach item $scored {
            if {[lindex $item 1] >= $tap_slack} {
                lappend kept [lindex $item 0]
            }
        }
        if {![llength $kept]} {
            set kept [list [lindex $scored 0 0]]
        }
        # A net whose slew at SS is already near the 320 ps limit would pass it with one more load (run R40), so
        # copies under 250 ps come first.
        set easy {}
        foreach net $kept {
            if {[net_slew $net] < 250.0} {
                lappend easy $net
            }
        }
        if {[llength $easy]} {
            set kept $easy
        }
        # A net wired above the layers that the ECO may change would be rerouted there when it gains a branch, so
        # copies wired on the low layers alone come first.
        set low_kept {}
        foreach net $kept {
            if {[top_layer $net] <= $metal_top_layer} {
                lappend low_kept $net
            }
        }
        if {[llength $low_kept]} {
            set kept $low_kept
        }
        dict set candidates $signal $kept
    }
}

# A spliced gate and its wire take about this much (ps) from the pin's paths, so a pin with less slack is refused.
set splice_slack [expr {[info exists ::env(METAL_SPLICE_SLACK)] ? $::env(METAL_SPLICE_SLACK) : 60.0}]
set splice_slacks {}
dict for {name gate} $gates {
    set target [dict get $gate target]
    if {![regexp {^(pin|port):} $target]} continue
    set slack [bounded [get_property [sta_pin [splice_iterm $target]] slack_max]]
    dict set splice_slacks $name $slack
    if {$slack < $splice_slack} {
        error "metal eco: gate $name would splice into $target with [format %.1f $slack] ps of slack"
    }
}

# leaf nets of each clock with an even number of inversions from its port
proc clock_leaves {port} {
    set leaves {}
    set queue [list [list [[$::block findBTerm $port] getNet] 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|CKINV|INV)} $master kind]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend queue [list [$other getNet] [expr {$inverted ^ ([string match *INV $kind])}]]
                    }
                }
            } elseif {[$iterm isClocked] && !$inverted} {
                dict set leaves [$net getName] $net
            }
        }
    }
    return [dict values $leaves]
}
set ring_leaves [clock_leaves ring_clk]
if {![llength $ring_leaves]} {
    error "metal eco: no ring_clk leaf net"
}
set ring_leaf_names [lmap leaf $ring_leaves {$leaf getName}]

# free spares by cluster and kind, a flop also by the clock of its leaf net
set spares {}
set cluster_points {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster kind copy]} continue
    dict lappend cluster_points $cluster [center $inst]
    # A spare that an earlier change took drives a load or has an input off its cluster's tie net.
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set free 0
        }
        if {[$iterm isInputSignal] && ![$iterm isClocked] && ($net eq "NULL" || [$net getName] ne "spare_c${cluster}_low")} {
            set free 0
        }
    }
    if {$free && $kind eq "dff"} {
        set clock_net [[$inst findITerm CLK] getNet]
        set kind [expr {$clock_net ne "NULL" && [$clock_net getName] in $ring_leaf_names ? "dff:ring_clk" : "dff:clk"}]
    }
    if {$free} {
        dict lappend spares "$cluster $kind" $inst
    }
}
if {![dict size $cluster_points]} {
    error "metal eco: the database has no spare cells"
}
set clusters {}
dict for {cluster points} $cluster_points {
    dict set clusters $cluster [mean $points]
}

# Each gate starts at the mean of its taps and of the gates that it shares a net with, and takes a free spare
# of its kind in the nearest cluster. The gates are placed in the table's order, each fixing its own point.
set fixed {}
set links {}
dict for {name gate} $gates {
    set points {}
    set target [dict get $gate target]
    if {[regexp {^(pin|port):} $target]} {
        set iterm [splice_iterm $target]
        lappend points [center [$iterm getInst]] [driver_point [$iterm getNet]]
    }
    dict for {pin signal} [dict get $gate pins] {
        if {[dict exists $outputs $signal]} {
            dict lappend links $name [dict get $outputs $signal]
            dict lappend links [dict get $outputs $signal] $name
        } elseif {[dict exists $candidates $signal]} {
            set drivers {}
            foreach net [dict get $candidates $signal] {
                lappend drivers [driver_point $net]
            }
            lappend points [mean $drivers]
        }
    }
    dict set fixed $name $points
}

proc spread {placed} {
    set all {}
    dict for {name points} $::fixed {
        lappend all {*}$points
    }
    set middle [mean $all]
    set position {}
    dict for {name points} $::fixed {
        dict set position $name [expr {[dict exists $placed $name] ? [dict get $placed $name] :
            ([llength $points] ? [mean $points] : $middle)}]
    }
    for {set round 0} {$round < 20} {incr round} {
        dict for {name points} $::fixed {
            if {[dict exists $placed $name]} continue
            set near $points
            if {[dict exists $::links $name]} {
                foreach other [dict get $::links $name] {
                    lappend near [dict get $position $other]
                }
            }
            if {[llength $near]} {
                dict set position $name [mean $near]
            }
        }
    }
    return $position
}

set placed {}
set chosen {}
dict for {name gate} $gates {
    set want [dict get [spread $placed] $name]
    set kind [dict get $gate kind]
    # a flop on the clock that it needs comes first, and one on the other clock has its clock pin moved
    set kinds [list $kind]
    if {$kind eq "dff"} {
        set clock [dict get $gate pins CLK]
        set kinds [list dff:$clock dff:[expr {$clock eq "clk" ? "ring_clk" : "clk"}]]
    }
    set best ""
    foreach kind $kinds {
        foreach {cluster point} $clusters {
            if {![dict exists $spares "$cluster $kind"] || ![llength [dict get $spares "$cluster $kind"]]} continue
            set gap [distance $want $point]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $cluster $gap $kind]
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "metal eco: no free spare of kind $kind for gate $name"
    }
    lassign $best cluster gap kind
    set free [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $spares "$cluster $kind"]]
    set inst [lindex $free 0]
    dict set spares "$cluster $kind" [lrange $free 1 end]

    # every input of the spare is named in the table, so none is left tied by mistake
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName]
        }
    }
    if {[lsort $inputs] ne [lsort [dict keys [dict get $gate pins]]]} {
        error "metal eco: gate $name names pins [dict keys [dict get $gate pins]], [$inst getName] has $inputs"
    }
    dict set chosen $name [list $inst $cluster $gap $want]
    dict set placed $name [center $inst]
}

# connections
set changed {}
set new_nets {}
set moved_clocks 0
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        set net [$::block findNet metal_$name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block metal_$name]
        }
        $net setSigType SIGNAL
        dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set hold [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $hold
        dict set ::changed [$old getName] 1
    }
    set hold [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $hold
    dict set ::changed [$net getName] 1
}

set report [open $reports/metal_gates.rpt w]
puts $report [format "%-42s %-6s %-24s %7s  %s" gate kind spare "gap um" pins]
set aliases {}
dict for {name gate} $gates {
    lassign [dict get $chosen $name] inst cluster gap want
    set point [center $inst]
    set kind [dict get $gate kind]
    set pins [dict get $gate pins]
    set hold [$inst isDoNotTouch]
    $inst setDoNotTouch 0

    # a spliced pin moves to the gate's output, and the gate takes its former net as old
    set old ""
    set target [dict get $gate target]
    if {[regexp {^(pin|port):} $target]} {
        set splice [splice_iterm $target]
        set old [$splice getNet]
        set out_net [new_net $name]
        attach $splice $out_net
    } else {
        set out_net [new_net $target]
    }

    set text {}
    dict for {pin signal} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "metal eco: [$inst getName] has no input $pin"
        }
        if {$signal eq "low"} {
            if {![string match spare_c*_low [[$iterm getNet] getName]]} {
                error "metal eco: [$inst getName]/$pin is not tied low"
            }
            lappend text "$pin=low"
            continue
        }
        if {$signal eq "clk"} {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] in $ring_leaf_names} {
                error "metal eco: [$inst getName]/$pin has no clk leaf net"
            }
            lappend text "$pin=[[$iterm getNet] getName]"
            continue
        }
        if {$signal eq "ring_clk" && [[$iterm getNet] getName] in $ring_leaf_names} {
            lappend text "$pin=[[$iterm getNet] getName]"
            continue
        }
        if {$signal eq "ring_clk"} {
            set net ""
            foreach leaf $ring_leaves {
                set gap_clock [distance $point [driver_point $leaf]]
                if {$net eq "" || $gap_clock < $best_clock} {
                    set net $leaf
                    set best_clock $gap_clock
                }
            }
            incr moved_clocks
        } elseif {[regexp {^d:(.*)$} $signal -> register]} {
            set net [register_data_net $register]
        } elseif {$signal eq "old"} {
            if {$old eq ""} {
                error "metal eco: gate $name takes old but splices no pin"
            }
            set net $old
        } elseif {[dict exists $outputs $signal]} {
            set net [new_net $signal]
        } else {
            set net ""
            foreach candidate [dict get $candidates $signal] {
                set cost [expr {[lindex [dict get $slacks [$candidate getName]] 1]
                    + $wire_ps * [distance $point [driver_point $candidate]]}]
                if {$net eq "" || $cost < $best_tap} {
                    set net $candidate
                    set best_tap $cost
                }
            }
        }
        attach $iterm $net
        lappend text "$pin=[$net getName]"
        if {[dict exists $slacks [$net getName]]} {
            lappend text [format "(slack %.0f, at %.0f ps)" {*}[dict get $slacks [$net getName]]]
        }
    }

    set output_iterm ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output_iterm $iterm
        }
    }
    attach $output_iterm $out_net
    $inst setDoNotTouch $hold
    if {$kind eq "dff" && [regexp {^copy:(.*)$} $name -> original]} {
        lappend aliases "$original [$inst getName] copy"
    } elseif {$kind eq "dff"} {
        lappend aliases "$name [$inst getName] [expr {[dict get $gate stores] eq "value" ? "inverted" : ""}]"
    }
    set into [expr {[dict exists $splice_slacks $name] ? \
        [format " into %s (slack %.0f ps)" [dict get $gate target] [dict get $splice_slacks $name]] : ""}]
    set reason [expr {[dict get $gate reason] eq "" ? "" : "  # [dict get $gate reason]"}]
    puts $report [format "%-42s %-6s %-24s %7.1f  %s -> %s%s%s" $name $kind [$inst getName] $gap [join $text " "] \
        [$out_net getName] $into $reason]
}
close $report

# the changed netlist must show the patched function, with each flop standing for its register
write_netlist $output.v
set handle [open $output.alias w]
puts $handle [join $aliases \n]
close $handle
set summary [run_finder [list --netlist $output.v --targets $check_file --alias $output.alias --patterns 16384] \
    $reports/metal_check.rpt]
puts "metal eco: check, $summary"

# outputs for the routing stage and the spare check
write_db $output.odb
write_def $output.def
set handle [open $output.nets w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
set taken {}
dict for {name item} $chosen {
    lappend taken [[lindex $item 0] getName]
}
set handle [open $build/metal_taken.txt w]
puts $handle [join [lsort $taken] \n]
close $handle

set kinds {}
dict for {name gate} $gates {
    dict incr kinds [dict get $gate kind]
}
set used_clusters {}
dict for {name item} $chosen {
    dict set used_clusters [lindex $item 1] 1
}
puts "metal eco: [dict size $chosen] spares taken in [dict size $used_clusters] clusters\
    ([join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "]), $moved_clocks clock pins moved to\
    ring_clk, [dict size $changed] nets changed, [expr {[clock seconds] - $began}] s"

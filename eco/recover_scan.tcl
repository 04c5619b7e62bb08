set stage scan
source [file dirname [info script]]/recover_common.tcl
extract
set start_slack [report_scenes start]
stage_done timing

proc note {line} {
    puts "recover $::stage: $line"
    puts $::summary "recover $::stage: $line"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc pass_cell {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc hold_cell {inst} {
    regexp {^hold\d+$} [$inst getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Chains are traced back from each scan output. Every link, from the scan input to the last flop, counts its hold
# cells.
proc trace_chains {} {
    set ::chain_flops {}
    set ::head_nets {}
    set ::tail_pins {}
    set links 0
    set cells_on_links 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set scan_in [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
        set flops {}
        set cells {}
        set tail_cells ""
        while {1} {
            set hold [llength [lmap cell $cells {expr {[hold_cell $cell] ? 1 : [continue]}}]]
            if {$net eq $scan_in} break
            set driver [driver_of $net]
            if {$driver eq ""} {
                error "recover scan: chain $chain has an undriven net [$net getName]"
            }
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
                if {$tail_cells eq ""} {
                    set tail_cells [list $cells]
                }
                incr links [expr {$hold > 0}]
                incr cells_on_links $hold
                set flops [linsert $flops 0 $inst]
                set cells {}
                set net [[$inst findITerm SI] getNet]
            } elseif {[pass_cell $inst]} {
                lappend cells $inst
                set net [[$inst findITerm A] getNet]
            } else {
                error "recover scan: chain $chain passes [[$inst getMaster] getName] [$inst getName]"
            }
        }
        incr links [expr {$hold > 0}]
        incr cells_on_links $hold

        # The first flop takes the net after the last port buffer. The last flop drives the buffer nearest to it
        # that serves the output port alone, since a buffer on the way may also carry the old last flop to
        # functional logic. Hold cells next to the flops go with the old order.
        set head $scan_in
        foreach cell $cells {
            if {![hold_cell $cell]} {
                set head [[$cell findITerm Y] getNet]
                break
            }
        }
        set tail ""
        foreach cell [lindex $tail_cells 0] {
            if {[load_count [[$cell findITerm Y] getNet]] != 1} break
            if {![hold_cell $cell]} {
                set tail [$cell findITerm A]
            }
        }
        if {$tail eq ""} {
            error "recover scan: scan_out\[$chain\] has no port buffer"
        }
        dict set ::chain_flops $chain $flops
        dict set ::head_nets $chain $head
        dict set ::tail_pins $chain $tail
    }
    set flops [tcl::mathop::+ {*}[lmap flops [dict values $::chain_flops] {llength $flops}]]
    list $flops $links $cells_on_links
}
lassign [trace_chains] flop_count links_before cells_before
note "traced $flop_count flops on 16 chains, $cells_before hold cells on $links_before links"

# Clock arrival and launch time at the fast corner of the shift mode. A clock tree pin has its early and late
# arrival of the rising edge, and a flop output its earliest edge.
proc arrival {pin} {
    sta::with_output_to_variable text {
        report_arrival -scene shift_fast -digits 3 [get_pins $pin]
    }
    foreach line [split $text \n] {
        if {[regexp {^\s*\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
            return [list $rise_early $rise_late $fall_early $fall_late]
        }
    }
    error "recover scan: no rising clock arrival at $pin"
}
proc tree_arrival {pin} {
    if {![dict exists $::tree_arrivals $pin]} {
        lassign [arrival $pin] early late
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "recover scan: no rising arrival at clock pin $pin"
        }
        dict set ::tree_arrivals $pin [list $early $late]
    }
    dict get $::tree_arrivals $pin
}
set tree_arrivals {}

# driver pins from a leaf net up to the clock port
proc tree_path {net} {
    if {[dict exists $::tree_paths [$net getName]]} {
        return [dict get $::tree_paths [$net getName]]
    }
    set path {}
    set leaf [$net getName]
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "recover scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        lappend path "[$inst getName]/[[$driver getMTerm] getName]"
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "recover scan: clock path stops at [$inst getName]"
        }
        set net [$input getNet]
    }
    lappend path [[lindex [$net getBTerms] 0] getName]
    dict set ::tree_paths $leaf $path
    return $path
}
set tree_paths {}

# Pessimism removal credits the spread of early and late arrival at the last pin that two clock paths share.
proc credit {first second} {
    set key [list $first $second]
    if {![dict exists $::credits $key]} {
        set shared [dict get $::tree_paths $second]
        set value 0.0
        foreach pin [dict get $::tree_paths $first] {
            if {$pin in $shared} {
                if {[string first / $pin] >= 0} {
                    lassign [tree_arrival $pin] early late
                    set value [expr {$late - $early}]
                }
                break
            }
        }
        dict set ::credits $key $value
    }
    dict get $::credits $key
}
set credits {}

# The hold time and uncertainty of each scan input come from its present check.
set scan_pins {}
set pin_owner {}
foreach flops [dict values $chain_flops] {
    foreach inst $flops {
        set pin [get_pins [$inst getName]/SI]
        lappend scan_pins $pin
        dict set pin_owner [get_full_name $pin] [$inst getName]
    }
}
set check {}
set check_slack {}
foreach end [find_timing_paths -to $scan_pins -path_delay min -scenes shift_fast -group_path_count 100000 \
        -endpoint_path_count 1] {
    set name [dict get $pin_owner [get_full_name [get_property $end endpoint]]]
    dict set check $name [expr {([$end data_required_time] - [$end target_clk_arrival] - [$end check_crpr]) * 1e12}]
    dict set check_slack $name [get_property $end slack]
}
set check_values [lsort -real [dict values $check]]
if {[dict size $check] != [llength $scan_pins]} {
    error "recover scan: [dict size $check] of [llength $scan_pins] scan inputs are timed"
}
note [format "hold time and uncertainty of the scan inputs %.1f to %.1f ps" [lindex $check_values 0] \
    [lindex $check_values end]]

set flop_data {}
set setup_slack {}
foreach flops [dict values $chain_flops] {
    foreach inst $flops {
        set name [$inst getName]
        set net [[$inst findITerm CLK] getNet]
        tree_path $net
        lassign [arrival $name/CLK] early late
        lassign [arrival $name/QN] rise_early - fall_early -
        set launch [tcl::mathfunc::min {*}[lmap value [list $rise_early $fall_early] \
            {expr {[string is double -strict $value] ? $value : [continue]}}]]
        dict set flop_data $name [list [center $inst] [$net getName] $launch [expr {$late + [dict get $check $name]}]]
        dict set setup_slack $name [get_property [get_pins $name/QN] slack_max]
    }
}
stage_done clocks

# A link is estimated as the launch at the flop output less the capture time plus the credit, without the wire,
# whose delay only adds to the slack. It is taken when the estimate keeps the stage margin and a guard for the change
# of load at the launching output.
proc estimate {launch capture} {
    lassign [dict get $::flop_data $launch] - launch_net launch_time
    lassign [dict get $::flop_data $capture] - capture_net - capture_time
    expr {$launch_time - $capture_time + [credit $launch_net $capture_net]}
}
set guard 2.0
set needed [expr {$hold_margin + $guard}]

# The estimate must stay below the timed slack of today's links that have no hold cell.
set errors {}
dict for {name slack} $check_slack {
    set driver [driver_of [[[$block findInst $name] findITerm SI] getNet]]
    if {$driver ne "" && [[$driver getMTerm] getName] eq "QN"} {
        lappend errors [expr {$slack - [estimate [[$driver getInst] getName] $name]}]
    }
}
set errors [lsort -real $errors]
if {![llength $errors] || [lindex $errors 0] < -0.5} {
    error "recover scan: the link estimate exceeds the timed slack by [expr {-[lindex $errors 0]}] ps"
}
note [format "timed slack over the estimate on %d direct links: %.2f ps at least, %.2f ps at the median" \
    [llength $errors] [lindex $errors 0] [lindex $errors [expr {[llength $errors] / 2}]]]

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

# the nearest flop that the current one can feed, and the nearest of all
proc entry {current members position} {
    set best ""
    set best_distance ""
    set nearest ""
    set nearest_distance ""
    foreach name $members {
        set d [distance $position [lindex [dict get $::flop_data $name] 0]]
        if {$nearest eq "" || $d < $nearest_distance} {
            set nearest $name
            set nearest_distance $d
        }
        if {$current ne "" && [estimate $current $name] < $::needed} continue
        if {$best eq "" || $d < $best_distance} {
            set best $name
            set best_distance $d
        }
    }
    list $best $best_distance $nearest
}

proc link_length {names start finish} {
    set points [list $start {*}[lmap name $names {lindex [dict get $::flop_data $name] 0}] $finish]
    set length 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        incr length [distance [lindex $points [expr {$index - 1}]] [lindex $points $index]]
    }
    return $length
}

proc net_point {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [center [$driver getInst]]
    }
    set box [[lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0] getBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set link_limit [expr {20 * $dbu}]

# New order of each chain's own flops. The flops of one leaf net follow each other, nearest first. The next leaf net
# is the nearest one that the current flop can feed and from which the latest leaf net left can still be reached at
# its median times, so that a leaf net that only a late launch can feed is not left behind. Failing that, the nearest
# leaf net that the current flop can feed follows.
set new_order {}
set length_before 0
set length_after 0
set forced_links 0
set forced_inside 0
set stranding 0
foreach chain [dict keys $chain_flops] {
    set names [lmap inst [dict get $chain_flops $chain] {$inst getName}]
    set start [net_point [dict get $head_nets $chain]]
    set finish [center [[dict get $tail_pins $chain] getInst]]
    incr length_before [link_length $names $start $finish]

    set groups {}
    foreach name $names {
        dict lappend groups [lindex [dict get $flop_data $name] 1] $name
    }
    set typical {}
    dict for {group members} $groups {
        dict set typical $group [list [median [lmap name $members {lindex [dict get $flop_data $name] 2}]] \
            [median [lmap name $members {lindex [dict get $flop_data $name] 3}]]]
    }
    set remaining [lsort -decreasing -command {apply {{a b} {
        set difference [expr {[lindex [dict get $::typical $a] 1] - [lindex [dict get $::typical $b] 1]}]
        expr {$difference < 0 ? -1 : $difference > 0 ? 1 : 0}}}} [dict keys $groups]]

    # The leaf net that ends the chain is the earliest one near the port buffer, or else the one nearest to it.
    set last ""
    set last_distance ""
    foreach group $remaining {
        set d [tcl::mathfunc::min {*}[lmap name [dict get $groups $group] {
            distance $finish [lindex [dict get $flop_data $name] 0]}]]
        if {$d <= $link_limit} {
            set d 0
        }
        if {$last eq "" || $d < $last_distance || ($d == 0 && $last_distance == 0
                && [lindex [dict get $typical $group] 1] < [lindex [dict get $typical $last] 1])} {
            set last $group
            set last_distance $d
        }
    }
    set remaining [lsearch -all -inline -exact -not $remaining $last]

    set current ""
    set position $start
    set order {}
    while {[llength $remaining]} {
        set best ""
        set best_distance ""
        set reachable ""
        set reachable_distance ""
        foreach group $remaining {
            lassign [entry $current [dict get $groups $group] $position] name d
            if {$name eq ""} continue
            if {$reachable_distance eq "" || $d < $reachable_distance} {
                set reachable $group
                set reachable_distance $d
                set reachable_first $name
            }
            set latest [lindex [lsearch -all -inline -exact -not $remaining $group] 0]
            if {$latest ne "" && [lindex [dict get $typical $group] 0] - [lindex [dict get $typical $latest] 1]
                    + [credit $group $latest] < $needed} continue
            if {$best_distance eq "" || $d < $best_distance} {
                set best $group
                set best_distance $d
                set first $name
            }
        }
        if {$best eq "" && $reachable ne ""} {
            set best $reachable
            set first $reachable_first
            incr stranding
        }
        if {$best eq ""} {
            # No leaf net keeps the margin, so the latest one follows and hold repair takes the link.
            set best [lindex $remaining 0]
            set first [lindex [entry $current [dict get $groups $best] $position] 2]
            incr forced_links
        }
        set remaining [lsearch -all -inline -exact -not $remaining $best]
        set members [lsearch -all -inline -exact -not [dict get $groups $best] $first]
        set current $first
        lappend order $first
        while {[llength $members]} {
            set position [lindex [dict get $flop_data $current] 0]
            lassign [entry $current $members $position] name - nearest
            if {$name eq ""} {
                set name $nearest
                incr forced_inside
            }
            lappend order $name
            set members [lsearch -all -inline -exact -not $members $name]
            set current $name
        }
        set position [lindex [dict get $flop_data $current] 0]
    }

    # the last leaf net, walked back from the port buffer
    set members [dict get $groups $last]
    set nearest [lindex [entry "" $members $finish] 2]
    set tail_order [list $nearest]
    set members [lsearch -all -inline -exact -not [dict get $groups $last] $nearest]
    while {[llength $members]} {
        set name [lindex [entry "" $members [lindex [dict get $flop_data [lindex $tail_order end]] 0]] 2]
        lappend tail_order $name
        set members [lsearch -all -inline -exact -not $members $name]
    }
    set tail_order [lreverse $tail_order]
    if {$current ne "" && [estimate $current [lindex $tail_order 0]] < $needed} {
        incr forced_links
    }
    set current [lindex $tail_order 0]
    foreach name [lrange $tail_order 1 end] {
        if {[estimate $current $name] < $needed} {
            incr forced_inside
        }
        set current $name
    }
    lappend order {*}$tail_order
    incr length_after [link_length $order $start $finish]
    dict set new_order $chain $order
    note [format "chain %2d: %4d flops, %3d leaf nets" $chain [llength $order] [dict size $groups]]
}
note [format "scan links %.0f um before and %.0f um after, %d links between leaf nets and %d inside them below the\
    estimate, %d steps that give up the reach of the latest leaf net" [expr {$length_before / double($dbu)}] \
    [expr {$length_after / double($dbu)}] $forced_links $forced_inside $stranding]
stage_done order

# rewiring
open_edits
set touched {}
set dead {}
set rewired 0
proc join_net {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return 0
    }
    $iterm disconnect
    $iterm connect $net
    dict set ::touched [$net getName] 1
    dict set ::touched [$old getName] 1
    lappend ::dead [$old getName]
    return 1
}

# A link longer than 20 um gets a buffer next to its launching flop, so that the flop output, which also drives
# functional logic, does not carry the long wire. Flops whose output has less than 35 ps of setup slack above the
# stage margin get one on links over 3 um.
set critical_slack [expr {$setup_margin + 35.0}]
set critical_limit [expr {3 * $dbu}]
set link_buffers 0
proc launch_net {flop load} {
    set net [[$flop findITerm QN] getNet]
    set limit [expr {[dict exists $::critical [$flop getName]] ? $::critical_limit : $::link_limit}]
    if {[distance [center $flop] [center [$load getInst]]] <= $limit} {
        return $net
    }
    incr ::link_buffers
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] scan_buffer$::link_buffers]
    set output [odb::dbNet_create $::block scan_link$::link_buffers]
    if {$buffer eq "NULL" || $output eq "NULL"} {
        error "recover scan: buffer scan_buffer$::link_buffers not made"
    }
    $output setSigType SIGNAL
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    dict set ::touched [$net getName] 1
    return $output
}

set critical {}
dict for {name slack} $setup_slack {
    if {$slack < $critical_slack} {
        dict set critical $name 1
    }
}
dict for {chain order} $new_order {
    set source [dict get $head_nets $chain]
    set previous ""
    foreach name $order {
        set inst [$block findInst $name]
        set load [$inst findITerm SI]
        if {$previous ne ""} {
            set source [launch_net $previous $load]
        }
        incr rewired [join_net $load $source]
        set previous $inst
    }
    set load [dict get $tail_pins $chain]
    incr rewired [join_net $load [launch_net $previous $load]]
}

# Buffers left without loads go, back to the flop outputs, and their input nets are routed again.
set removed_hold 0
set removed_other 0
set removed_names {}
while {[llength $dead]} {
    set net [$block findNet [lindex $dead end]]
    set dead [lrange $dead 0 end-1]
    if {$net eq "NULL" || [load_count $net]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![pass_cell [$driver getInst]]} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    if {[hold_cell $inst]} {
        incr removed_hold
    } else {
        incr removed_other
        lappend removed_names [$inst getName]
    }
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict set touched [$input getName] 1
    lappend dead [$input getName]
}
# The sign-off configuration lists these under its frozen exceptions.
set handle [open $reports/recover_scan_removed.txt w]
puts $handle [join [lsort $removed_names] \n]
close $handle
note "joined $rewired scan inputs and port buffers to a new net, added $link_buffers link buffers\
    ([dict size $critical] flops below [format %.0f $critical_slack] ps of setup slack), removed $removed_hold hold\
    cells and $removed_other other buffers"
legalize_changed
stage_done edits

set markers [route_touched $touched scan]
stage_done routing
fill
stage_done fill

# timing after the change, and hold repair only below the margin
extract
report_scenes routed
stage_done timing_routed

# Hold repair may only buffer the nets before the scan inputs and ports that fall below the margin. Every cell and
# every other net is marked untouchable, and placed cells are locked, so that the repair cannot move or size them.
proc protect {on open} {
    foreach inst $::unlocked {
        $inst setPlacementStatus [expr {$on ? "LOCKED" : "PLACED"}]
    }
    foreach inst [$::block getInsts] {
        $inst setDoNotTouch $on
    }
    foreach net [$::block getNets] {
        $net setDoNotTouch [expr {$on && ![dict exists $open [$net getName]]}]
    }
}

set added_hold 0
if {[worst_slack shift_fast min] < $hold_margin} {
    set open {}
    foreach end [find_timing_paths -path_delay min -scenes shift_fast -slack_max [expr {$hold_margin - 1e-3}] \
            -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        if {[get_property $pin is_port]} {
            set net [[$block findBTerm [get_full_name $pin]] getNet]
        } else {
            set net [[sta::sta_to_db_pin $pin] getNet]
        }
        dict set open [$net getName] 1
    }
    note "hold repair on [dict size $open] nets before shift inputs below $hold_margin ps"
    remove_fillers
    set routed_masters [current_masters]
    global_route -start_incremental
    set unlocked [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
    protect 1 $open
    repair_timing -hold -hold_margin $hold_margin
    protect 0 {}
    legalize_changed
    foreach inst [$block getInsts] {
        if {[hold_cell $inst] && ![dict exists $start_cells [$inst getName]]} {
            incr added_hold
        }
    }
    set markers [route_touched [touched_nets $routed_masters {}] repair]
    fill
    stage_done repair
}

lassign [trace_chains] flop_count links_after cells_after
note [format "chains of %s flops" [lmap flops [dict values $chain_flops] {llength $flops}]]
note "hold cells on scan links: $cells_before on $links_before links before, $cells_after on $links_after links\
    after, $removed_hold removed and $added_hold added"
finish_stage $markers

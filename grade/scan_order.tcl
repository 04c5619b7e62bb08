proc scan_note {line} {
    puts "cts scan: $line"
    puts $::scan_report "cts scan: $line"
}
set scan_report [open $reports/cts_scan.rpt w]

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

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Chains are traced back from each scan output through buffers and inverters. The first flop takes the net after
# the port buffer of the scan input. The last flop drives the buffer nearest to it that serves the output port
# alone, since a buffer on the way may also carry the old last flop to functional logic.
proc trace_chains {} {
    set ::chain_flops {}
    set ::head_nets {}
    set ::tail_pins {}
    set cells_on_links 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set scan_in [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
        set flops {}
        set cells {}
        set tail_cells ""
        while {$net ne $scan_in} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                error "cts scan: chain $chain has an undriven net [$net getName]"
            }
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"} {
                if {$tail_cells eq ""} {
                    set tail_cells [list $cells]
                }
                incr cells_on_links [llength $cells]
                set flops [linsert $flops 0 $inst]
                set cells {}
                set net [[$inst findITerm SI] getNet]
            } elseif {[pass_cell $inst]} {
                lappend cells $inst
                set net [[$inst findITerm A] getNet]
            } else {
                error "cts scan: chain $chain passes [[$inst getMaster] getName] [$inst getName]"
            }
        }
        set head $scan_in
        if {[llength $cells]} {
            set head [[[lindex $cells 0] findITerm Y] getNet]
        }
        set tail ""
        foreach cell [lindex $tail_cells 0] {
            if {[load_count [[$cell findITerm Y] getNet]] != 1} break
            set tail [$cell findITerm A]
        }
        if {$tail eq ""} {
            error "cts scan: scan_out\[$chain\] has no port buffer"
        }
        dict set ::chain_flops $chain $flops
        dict set ::head_nets $chain $head
        dict set ::tail_pins $chain $tail
    }
    return $cells_on_links
}
set cells_before [trace_chains]
set members_before [dict map {chain flops} $chain_flops {lsort [lmap inst $flops {$inst getName}]}]
set flop_count [tcl::mathop::+ {*}[lmap flops [dict values $chain_flops] {llength $flops}]]
scan_note "traced $flop_count flops on 16 chains, $cells_before buffers and inverters on their links"

# Clock arrival and launch time at the fast corner. A clock tree pin has its early and late arrival of the rising
# edge, and a flop output its earliest edge.
proc arrival {pin} {
    sta::with_output_to_variable text {
        report_arrival -scene fast -digits 3 [get_pins $pin]
    }
    foreach line [split $text \n] {
        if {[regexp {^\s*\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
            return [list $rise_early $rise_late $fall_early $fall_late]
        }
    }
    error "cts scan: no rising clock arrival at $pin"
}
proc tree_arrival {pin} {
    if {![dict exists $::tree_arrivals $pin]} {
        lassign [arrival $pin] early late
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "cts scan: no rising arrival at clock pin $pin"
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
            error "cts scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        lappend path "[$inst getName]/[[$driver getMTerm] getName]"
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "cts scan: clock path stops at [$inst getName]"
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

# The hold time and uncertainty of each scan input come from its present check. The flow's constraints leave
# scan_en free, so the scan inputs are timed here as in the shift mode.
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
foreach end [find_timing_paths -to $scan_pins -path_delay min -scenes fast -group_path_count 100000 \
        -endpoint_path_count 1] {
    set name [dict get $pin_owner [get_full_name [get_property $end endpoint]]]
    dict set check $name [expr {([$end data_required_time] - [$end target_clk_arrival] - [$end check_crpr]) * 1e12}]
    dict set check_slack $name [get_property $end slack]
}
set check_values [lsort -real [dict values $check]]
if {[dict size $check] != [llength $scan_pins]} {
    error "cts scan: [dict size $check] of [llength $scan_pins] scan inputs are timed"
}
set hold_margin $::env(LAYOUT_HOLD_MARGIN)
set below_before [llength [lmap slack [dict values $check_slack] {expr {$slack <= $hold_margin ? 1 : [continue]}}]]
scan_note [format "hold time and uncertainty of the scan inputs %.1f to %.1f ps" [lindex $check_values 0] \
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

# A link is estimated as the launch at the flop output less the capture time plus the credit, without the wire,
# whose delay only adds to the slack. It is taken when the estimate keeps the hold margin and a guard for the
# change of load at the launching output.
proc estimate {launch capture} {
    lassign [dict get $::flop_data $launch] - launch_net launch_time
    lassign [dict get $::flop_data $capture] - capture_net - capture_time
    expr {$launch_time - $capture_time + [credit $launch_net $capture_net]}
}
set guard 2.0
set needed [expr {$hold_margin + $guard}]

# The estimate must stay below the timed slack of the placed links.
set errors {}
dict for {name slack} $check_slack {
    set driver [driver_of [[[$block findInst $name] findITerm SI] getNet]]
    if {$driver ne "" && [[$driver getMTerm] getName] eq "QN"} {
        lappend errors [expr {$slack - [estimate [[$driver getInst] getName] $name]}]
    }
}
set errors [lsort -real $errors]
if {![llength $errors] || [lindex $errors 0] < -0.5} {
    error "cts scan: the link estimate exceeds the timed slack by [expr {-[lindex $errors 0]}] ps"
}
scan_note [format "timed slack over the estimate on %d direct links: %.2f ps at least, %.2f ps at the median" \
    [llength $errors] [lindex $errors 0] [lindex $errors [expr {[llength $errors] / 2}]]]

# A flop that reaches a synchronizer's first stage through at most three gates, the source of a crossing, may not
# end a chain, since the scan output's wire would then load the crossing.
proc feeds_synchronizer {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {(^|[./])stage1([^0-9A-Za-z_]|$)} [$load getName]]} {
                    return 1
                }
                if {[[$load getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$load getMaster] getName]]} continue
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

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
set stranding 0
foreach chain [dict keys $chain_flops] {
    set names [lmap inst [dict get $chain_flops $chain] {$inst getName}]
    set start [net_point [dict get $head_nets $chain]]
    set finish [center [[dict get $tail_pins $chain] getInst]]
    incr length_before [link_length $names $start $finish]

    set groups {}
    set enders {}
    foreach name $names {
        set group [lindex [dict get $flop_data $name] 1]
        dict lappend groups $group $name
        if {![feeds_synchronizer [$block findInst $name]]} {
            dict lappend enders $group $name
        }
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
        if {![dict exists $enders $group]} continue
        set d [tcl::mathfunc::min {*}[lmap name [dict get $enders $group] {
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
    if {$last eq ""} {
        error "cts scan: every flop of chain $chain feeds a synchronizer"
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
            }
            lappend order $name
            set members [lsearch -all -inline -exact -not $members $name]
            set current $name
        }
        set position [lindex [dict get $flop_data $current] 0]
    }

    # the last leaf net, walked back from the port buffer
    set nearest [lindex [entry "" [dict get $enders $last] $finish] 2]
    set tail_order [list $nearest]
    set members [lsearch -all -inline -exact -not [dict get $groups $last] $nearest]
    while {[llength $members]} {
        set name [lindex [entry "" $members [lindex [dict get $flop_data [lindex $tail_order end]] 0]] 2]
        lappend tail_order $name
        set members [lsearch -all -inline -exact -not $members $name]
    }
    lappend order {*}[lreverse $tail_order]
    incr length_after [link_length $order $start $finish]
    dict set new_order $chain $order
    scan_note [format "chain %2d: %4d flops, %3d leaf nets" $chain [llength $order] [dict size $groups]]
}

# rewiring
set dead {}
set rewired 0
proc join_net {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return 0
    }
    $iterm disconnect
    $iterm connect $net
    lappend ::dead [$old getName]
    return 1
}

# A link longer than 20 um gets a buffer next to its launching flop, so that the flop output, which also drives
# functional logic, does not carry the long wire. Flops with less than 40 ps of setup slack at their output get one
# on links over 3 um.
set critical_slack 40.0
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
        error "cts scan: buffer scan_buffer$::link_buffers not made"
    }
    $output setSigType SIGNAL
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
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

# Buffers and inverters left without loads go, back to the flop outputs.
set removed 0
while {[llength $dead]} {
    set net [$block findNet [lindex $dead end]]
    set dead [lrange $dead 0 end-1]
    if {$net eq "NULL" || [load_count $net]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![pass_cell [$driver getInst]]} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend dead [$input getName]
}
detailed_placement
estimate_parasitics -placement
scan_note "joined $rewired scan inputs and port buffers to a new net, added $link_buffers link buffers\
    ([dict size $critical] flops below [format %.0f $critical_slack] ps of setup slack), removed $removed buffers\
    and inverters"

# The chains must keep their flops, their ports and their balance, and no synchronizer flop may end one.
trace_chains
set lengths {}
dict for {chain flops} $chain_flops {
    set names [lmap inst $flops {$inst getName}]
    if {[lsort $names] ne [dict get $members_before $chain]} {
        error "cts scan: chain $chain lost or gained flops"
    }
    if {$names ne [dict get $new_order $chain]} {
        error "cts scan: chain $chain does not follow its new order"
    }
    if {[feeds_synchronizer [lindex $flops end]]} {
        error "cts scan: chain $chain ends on a flop that feeds a synchronizer"
    }
    lappend lengths [llength $flops]
}
set core_lengths [lrange $lengths 0 14]
if {[tcl::mathfunc::min {*}$core_lengths] < 0.9 * [tcl::mathfunc::max {*}$core_lengths]} {
    error "cts scan: core chains of $core_lengths flops"
}

# hold of the new links, by the estimate and on the placement's parasitics
set links_between 0
set links_inside 0
dict for {chain order} $new_order {
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
        if {[estimate $launch $capture] >= $hold_margin} continue
        if {[lindex [dict get $flop_data $launch] 1] eq [lindex [dict get $flop_data $capture] 1]} {
            incr links_inside
        } else {
            incr links_between
        }
    }
}
set below_after 0
foreach end [find_timing_paths -to $scan_pins -path_delay min -scenes fast -slack_max $hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
    incr below_after
}
scan_note "chains of $lengths flops"
scan_note [format "scan links %.0f um before and %.0f um after, %d links between leaf nets and %d inside them\
    estimated below the %.0f ps hold margin, %d steps that give up the reach of the latest leaf net, %d scan inputs\
    timed below the margin before and %d after" [expr {$length_before / double($dbu)}] \
    [expr {$length_after / double($dbu)}] $links_between $links_inside $hold_margin $stranding $below_before \
    $below_after]
close $scan_report

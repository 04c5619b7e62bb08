set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(CHECK_STAGE)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc verdict {name ok detail} {
    puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc microns {value} {
    expr {$value / $::dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# outline, frozen at RTL freeze
set aspect [expr {double([$die dx]) / [$die dy]}]
set frozen [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == round(298.08 * $dbu)
    && [$die yMax] == round(186.30 * $dbu) && [$core xMin] == round(2.16 * $dbu) && [$core yMin] == round(2.16 * $dbu)
    && [$core dx] == round(293.76 * $dbu) && [$core dy] == round(181.98 * $dbu)}]
verdict outline [expr {$frozen && abs($aspect - 1.6) < 0.016}] \
    "die [microns [$die dx]] x [microns [$die dy]] um, [format %.3f $aspect]:1, core [microns [$core dx]] x\
    [microns [$core dy]] um at ([microns [$core xMin]], [microns [$core yMin]]), frozen 298.08 x 186.3 and 293.76 x 181.98"

# utilization at placement start
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $area / $core_area}]
    verdict utilization [expr {$utilization >= 62.0 && $utilization <= 64.0}] "[format %.2f $utilization]% of the core, 62 to 64%"
}

# window banks and source buffer
set banks {}
set source ""
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "fakeram_256x128" && [regexp {g_bank\W*(\d+)} [$inst getName] -> number]} {
        dict set banks $number $inst
    } elseif {$name eq "fakeregfile_64x64"} {
        set source $inst
    }
}
verdict macros [expr {[dict size $banks] == 16 && $source ne ""}] "[dict size $banks] banks and [expr {$source ne ""}] source buffer"

set window_ux $core_lx
set placement_ok 1
set orientation_ok 1
set channel_ok 1
set channels {}
set channel_spans {}
for {set row 0} {$row < 2} {incr row} {
    for {set pair 0} {$pair < 4} {incr pair} {
        set facing {}
        foreach slot [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            set number [expr {8 * $row + $slot}]
            if {![dict exists $banks $number]} {
                set placement_ok 0
                continue
            }
            set inst [dict get $banks $number]
            set box [$inst getBBox]
            set orient [$inst getOrient]
            set window_ux [expr {max($window_ux, [microns [$box xMax]])}]
            if {![string match *FIRM* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "LOCKED"} {
                set placement_ok 0
            }
            if {$row == 0 && abs([microns [$box yMax]] - $core_uy) > 0.05} {
                set placement_ok 0
            }
            if {$row == 1 && abs([microns [$box yMin]] - $core_ly) > 0.05} {
                set placement_ok 0
            }
            # the pins lie on the west edge in R0 and MX, and on the east edge in MY and R180
            set pins_east [expr {$orient in {MY R180}}]
            if {$pins_east != ($slot % 2 == 0)} {
                set orientation_ok 0
            }
            lappend facing $box
        }
        if {[llength $facing] == 2} {
            lassign $facing west east
            lappend channel_spans [list [$west xMax] [$east xMin] [expr {min([$west yMin], [$east yMin])}] \
                [expr {max([$west yMax], [$east yMax])}]]
            set gap [microns [expr {[[lindex $facing 1] xMin] - [[lindex $facing 0] xMax]}]]
            lappend channels [format %.2f $gap]
            if {$gap < 18.0} {
                set channel_ok 0
            }
        }
    }
}
verdict banks $placement_ok "north row even words 0 to 7, south row odd words 8 to 15, flush with the core edges"
verdict orientation $orientation_ok "pins of each pair face their channel"
verdict channels $channel_ok "pin channels of $channels um"

set abut_ok 1
foreach row {0 8} {
    for {set pair 0} {$pair < 3} {incr pair} {
        set west [expr {$row + 2 * $pair + 1}]
        set east [expr {$row + 2 * $pair + 2}]
        if {![dict exists $banks $west] || ![dict exists $banks $east]} continue
        set gap [expr {[[[dict get $banks $east] getBBox] xMin] - [[[dict get $banks $west] getBBox] xMax]}]
        if {$gap != 0} {
            set blocked 0
            foreach blockage [$block getBlockages] {
                set area [$blockage getBBox]
                if {[$area xMin] <= [[[dict get $banks $west] getBBox] xMax] && [$area xMax] >= [[[dict get $banks $east] getBBox] xMin]} {
                    set blocked 1
                }
            }
            if {!$blocked} {
                set abut_ok 0
            }
        }
    }
}
verdict back-to-back $abut_ok "back-to-back banks abut or their gap is blocked"

if {$source ne ""} {
    set box [$source getBBox]
    set ok [expr {abs([microns [$box yMax]] - $core_uy) < 0.05 && [microns [$box xMin]] > $window_ux}]
    verdict source $ok "source buffer at ([microns [$box xMin]], [microns [$box yMin]]) um, north of the logic region"
}

# rows and taps
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set short 0
set untapped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box dx]] < 14.0} {
        incr short
    }
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr untapped
    }
}
verdict rows [expr {$short == 0 && $untapped == 0}] "$short rows under 14 um, $untapped rows without a tap, of [llength [$block getRows]]"

# Each pair's address, write and row-select logic sits in its channel, so every channel must keep rows.
set empty 0
foreach span $channel_spans {
    lassign $span lx ux ly uy
    set found 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy} {
            incr found
        }
    }
    if {$found == 0} {
        incr empty
    }
}
verdict channel-rows [expr {$empty == 0 && [llength $channel_spans] == 8}] \
    "$empty of [llength $channel_spans] channels without rows"

# keep-outs
set intruders 0
set halos {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {round(1.99 * $dbu)}]
        lappend halos [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo lx ly ux uy
        if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
            incr intruders
        }
    }
}
verdict keep-outs [expr {$intruders == 0}] "$intruders cells within 2 um of a macro"

# pin sides
set sides {
    north {seed_* src_*}
    west {rec_*}
    east {md_*}
    south {ring_* scan_* test_mode clk rst_n}
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name] && $expected eq ""} {
                set expected $side
            }
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set side ""
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {$side ne $expected || $layer ni {M4 M5 M6 M7}} {
        lappend misplaced "$name $side $layer"
    }
}
verdict pins [expr {![llength $misplaced]}] "[llength [$block getBTerms]] ports and supplies, wrong: [lrange $misplaced 0 9]"

# routing layers
set high_wires 0
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] in {M8 M9}} {
            incr high_wires
        }
    }
}
set mesh {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set mesh [[$shape getTechLayer] getName] 1
            }
        }
    }
}
set mesh_ok [expr {[dict exists $mesh M8] && [dict exists $mesh M9] && $high_wires == 0}]
verdict layers $mesh_ok "supply layers [lsort [dict keys $mesh]], $high_wires signal wires on M8 or M9"
set settings [read [open [file dirname [info script]]/route.tcl]]
set settings_ok [expr {[string match "*-signal M2-M7*" $settings] && [string match "*-top_routing_layer M7*" $settings]}]
verdict route-layers $settings_ok "the router is held to M2 to M7"

if {$stage eq "floorplan"} {
    puts "floorplan check: $failures failed"
    exit [expr {$failures > 0}]
}

# threshold mix
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $cells}]
verdict slvt [expr {$share <= 25.0}] "[format %.1f $share]% of $cells cells"

# The net that drives a pin, back through buffers and inverters, and the count of inverters passed.
proc source_net {net} {
    set inversions 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
            return [list $net $inversions]
        }
        if {[string match *INV $kind]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The clock port of a net, through gates and buffers.
proc clock_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# scan chains, traced from each scan output back to its input
set scan_enable [[$block findBTerm scan_en] getNet]
set on_chain {}
set chain_ok 1
set lengths {}
set problems {}
for {set chain 0} {$chain < 16} {incr chain} {
    set length 0
    set domains {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set net [lindex [source_net $net] 0]
        if {$net eq $scan_in} break
        set flop ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
                set flop [$iterm getInst]
            }
        }
        if {$flop eq "" || ![string match SDFH* [[$flop getMaster] getName]] || [dict exists $on_chain [$flop getName]]} {
            lappend problems "chain $chain broken after $length flops"
            set chain_ok 0
            break
        }
        dict set on_chain [$flop getName] $chain
        dict set domains [clock_port [[$flop findITerm CLK] getNet]] 1
        lassign [source_net [[$flop findITerm SE] getNet]] enable inversions
        if {$enable ne $scan_enable || $inversions % 2} {
            lappend problems "[$flop getName] shifts without scan_en"
            set chain_ok 0
        }
        incr length
        set net [[$flop findITerm SI] getNet]
    }
    set expected [expr {$chain == 15 ? "ring_clk" : "clk"}]
    if {[dict keys $domains] ne [list $expected] && $length > 0} {
        lappend problems "chain $chain clocked by [dict keys $domains]"
        set chain_ok 0
    }
    lappend lengths $length
}
set core_lengths [lrange $lengths 0 14]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set balance_ok [expr {$shortest >= 0.9 * $longest && $longest > 0}]

set loose 0
set synchronizers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
        incr loose
    }
    if {[regexp {(^|[./])stage[12]([^0-9A-Za-z_]|$)} [$inst getName]] && [string match SDFH* $master]} {
        incr synchronizers
    }
}
verdict chains [expr {$chain_ok && $loose == 0 && $synchronizers == 0}] \
    "lengths $lengths, $loose scan flops off the chains, $synchronizers synchronizer flops on them [lrange $problems 0 4]"
verdict balance $balance_ok "core chains of $shortest to $longest flops"

puts "placement check: $failures failed"
exit [expr {$failures > 0}]

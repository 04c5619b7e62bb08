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
set core_lx 2.16
set core_ly 2.16
set core_ux 184.14
set core_uy 295.92
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# Outline of the second chip's slot. No row lies under the south bank row, so the layout's own core box, which is
# that of its rows, starts at the band: the rows must lie on the core's grid, within it, and reach its west, east
# and north edges.
set aspect [expr {double([$die dy]) / [$die dx]}]
set die_ok [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == round(186.30 * $dbu)
    && [$die yMax] == round(298.08 * $dbu)}]
set rows_lx 1e9
set rows_ux -1e9
set rows_ly 1e9
set rows_uy -1e9
set off_grid 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_lx [expr {min($rows_lx, [$box xMin])}]
    set rows_ux [expr {max($rows_ux, [$box xMax])}]
    set rows_ly [expr {min($rows_ly, [$box yMin])}]
    set rows_uy [expr {max($rows_uy, [$box yMax])}]
    set steps [expr {([$box yMin] - round($core_ly * $dbu)) / round(0.27 * $dbu)}]
    if {[$box yMin] != round($core_ly * $dbu) + $steps * round(0.27 * $dbu) || [$box dy] != round(0.27 * $dbu)} {
        incr off_grid
    }
}
set rows_ok [expr {$rows_lx == round($core_lx * $dbu) && $rows_ux == round($core_ux * $dbu)
    && $rows_uy == round($core_uy * $dbu) && $rows_ly >= round($core_ly * $dbu) && $off_grid == 0}]
verdict outline [expr {$die_ok && $rows_ok && abs($aspect - 1.6) < 0.016}] \
    "die [microns [$die dx]] x [microns [$die dy]] um, 1:[format %.3f $aspect], rows from ([microns $rows_lx],\
    [microns $rows_ly]) to ([microns $rows_ux], [microns $rows_uy]) um, $off_grid rows off the grid; slot 186.3 x\
    298.08, core 181.98 x 293.76 at (2.16, 2.16)"

# Utilization at placement start, with the spare cells that the placement stage adds (CHECK_SPARE_DEF, the
# placed layout).
if {$stage eq "floorplan"} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set spare_area 0.0
    set spare_file [open $::env(CHECK_SPARE_DEF)]
    set components 0
    set section ""
    while {[gets $spare_file line] >= 0} {
        if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} {
            incr components
            continue
        }
        if {$section eq "COMPONENTS" && [regexp {^ *- (spare_c[0-9]+_\S+) (\S+)} $line -> name master_name]} {
            set master [[ord::get_db] findMaster $master_name]
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    close $spare_file
    set utilization [expr {100.0 * ($area + $spare_area) / $core_area}]
    verdict utilization [expr {$components == 2 && $spare_area > 0 && $utilization >= 62.0 && $utilization <= 64.0}] \
        "[format %.2f $utilization]% of the core with [format %.1f $spare_area] um2 of spare cells, 62 to 64%"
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
            if {$row == 1 && abs([microns [$box yMin]] - $core_ly) > 0.05} {
                set placement_ok 0
            }
            # The pins lie on the west edge in R0 and on the east edge in MY. Only these two keep the control pins
            # at the channel's north mouth.
            set pins_east [expr {$orient eq "MY"}]
            if {$orient ni {R0 MY} || $pins_east != ($slot % 2 == 0)} {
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
            if {$gap < 12.0 || $gap > 12.1} {
                set channel_ok 0
            }
        }
    }
}
# the north row lies one bank height and the band above the south row
set band_ok 0
if {[dict exists $banks 0] && [dict exists $banks 8]} {
    set band_low [microns [[[dict get $banks 8] getBBox] yMax]]
    set band_high [microns [[[dict get $banks 0] getBBox] yMin]]
    set band_ok [expr {abs($band_high - $band_low - 24.3) < 0.1}]
    foreach number [dict keys $banks] {
        set box [[dict get $banks $number] getBBox]
        if {$number < 8 && abs([microns [$box yMin]] - $band_high) > 0.05} {
            set band_ok 0
        }
    }
}
verdict banks $placement_ok "north row even words 0 to 7, south row odd words 8 to 15 flush with the south core edge"
verdict band $band_ok "band of [format %.2f [expr {$band_high - $band_low}]] um between the bank rows, 24.3 um planned"
verdict orientation $orientation_ok "every bank in R0 or MY, pins of each pair facing their channel"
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
    set ok [expr {abs([microns [$box yMax]] - $core_uy) < 0.1 && [microns [$box yMin]] > $band_high + 84.0}]
    verdict source $ok "source buffer at ([microns [$box xMin]], [microns [$box yMin]]) um, at the north edge"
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

# The channels are too narrow for a tapped row, so they must hold no rows and no cells, and every bank's logic sits
# at a channel mouth.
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
set channel_cells 0
foreach span $channel_spans {
    lassign $span lx ux ly uy
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
            incr channel_cells
        }
    }
}
verdict channel-rows [expr {$empty == [llength $channel_spans] && [llength $channel_spans] == 8 && $channel_cells == 0}] \
    "[expr {[llength $channel_spans] - $empty}] of [llength $channel_spans] channels with rows, $channel_cells cells in them"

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
set settings [read [open [file dirname [info script]]/../grade/route.tcl]]
set settings_ok [expr {[string match "*-signal M2-M7*" $settings] && [string match "*-top_routing_layer M7*" $settings]}]
verdict route-layers $settings_ok "the router is held to M2 to M7"

if {$stage eq "floorplan"} {
    puts "floorplan check: $failures failed"
    exit [expr {$failures > 0}]
}

# The ring node, its reset synchronizer and the clock root buffers sit in the band.
set band_total 0
set outside {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_ring\.|u_ring_reset\.)} [$inst getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr band_total
    set box [$inst getBBox]
    if {[microns [$box yMin]] < $band_low || [microns [$box yMax]] > $band_high} {
        lappend outside [$inst getName]
    }
}
# the root buffer of each clock is the cell that its pin drives
set roots 0
foreach port {clk ring_clk} {
    set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {$iterm getInst}]
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
    incr band_total
    set box [[lindex $loads 0] getBBox]
    if {[microns [$box yMin]] < $band_low || [microns [$box yMax]] > $band_high} {
        lappend outside [[lindex $loads 0] getName]
    } else {
        incr roots
    }
}
verdict band-cells [expr {$band_total > 0 && $roots == 2 && ![llength $outside]}] \
    "[expr {$band_total - [llength $outside]}] of $band_total ring node, ring reset synchronizer and root buffer cells in the band,\
    $roots root buffers [lrange $outside 0 4]"

# spare cells: count, ties, clocks and reach
set reach 25.0
set clusters {}
set kinds {}
set placed 0
set spares 0
set untied {}
set clock_problems {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr placed
    if {![regexp {^spare_c([0-9]+)_(.*)$} [$inst getName] -> cluster kind]} continue
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
        [microns [$box yMax]]]
    if {$kind eq "tielo"} continue
    incr spares
    dict incr kinds [regsub {_[0-9]+$} $kind ""]
    set low [$block findNet spare_c${cluster}_low]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isClocked]} {
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                lappend clock_problems [$inst getName]
            }
        } elseif {$pin ni {SI SE} && ($net eq "NULL" || $net ne $low)} {
            lappend untied [$inst getName]/$pin
        }
    }
}
set share [expr {100.0 * $spares / max($placed, 1)}]
set mix {}
foreach kind [lsort [dict keys $kinds]] {
    lappend mix "$kind [dict get $kinds $kind]"
}
verdict spare-count [expr {$share >= 1.0 && $share <= 2.0 && [dict exists $kinds dff]}] \
    "$spares spare cells in [dict size $clusters] clusters, [format %.2f $share]% of $placed placed cells (bounds 1-2%): [join $mix {, }]"
verdict spare-tie [expr {[llength $untied] == 0 && [llength $clock_problems] == 0}] \
    "[llength $untied] spare inputs other than SI and SE off their cluster's tie net, [llength $clock_problems] spare\
    flops off a clock tree [lrange $untied 0 4] [lrange $clock_problems 0 4]"

# Every point of every row must have a whole cluster within the reach: the farthest corner of the cluster's bounding
# box counts.
set boxes {}
dict for {cluster cells} $clusters {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach cell $cells {
        lassign $cell lx ly ux uy
        set x0 [expr {min($x0, $lx)}]
        set y0 [expr {min($y0, $ly)}]
        set x1 [expr {max($x1, $ux)}]
        set y1 [expr {max($y1, $uy)}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
}
set worst 0.0
set worst_point ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [microns [$box xMin]]} {$x <= [microns [$box xMax]]} {set x [expr {$x + 2.0}]} {
        set nearest 1e9
        foreach cluster_box $boxes {
            lassign $cluster_box x0 y0 x1 y1
            set nearest [expr {min($nearest, hypot(max(abs($x0 - $x), abs($x1 - $x)), max(abs($y0 - $y), abs($y1 - $y))))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [format "(%.1f, %.1f)" $x $y]
        }
    }
}
verdict spare-reach [expr {[llength $boxes] > 0 && $worst <= $reach}] \
    "every row point has a whole cluster within [format %.1f $worst] um (at $worst_point), bound $reach um"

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
verdict slvt [expr {$share <= 10.0}] "[format %.1f $share]% of $cells cells, goal 10% within the limit of 25%"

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

set spare_flops 0
set spare_chained 0
foreach inst [$block getInsts] {
    if {[string match spare_c*_dff_* [$inst getName]]} {
        incr spare_flops
        if {[dict exists $on_chain [$inst getName]]} {
            incr spare_chained
        }
    }
}
verdict spare-chains [expr {$spare_flops > 0 && $spare_chained == $spare_flops}] \
    "$spare_chained of $spare_flops spare flops on the chains"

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

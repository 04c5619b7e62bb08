# spare cell clusters
# Each cluster holds the kinds that a control bit or a small datapath fix needs. The inputs are tied low through
# the cluster's own tie cell. The flops are scan flops on the clock of the registers around them, clk or ring_clk,
# and go into the tree like any register, with D tied low, so that an ECO can take one without a new clock branch.
# The placement stage splices them into the chains.
set spare_kinds {
    dff   SDFHx1_ASAP7_75t_L   3
    inv   INVx1_ASAP7_75t_L    2
    buf   BUFx2_ASAP7_75t_L    1
    nand2 NAND2x1_ASAP7_75t_L  2
    nor2  NOR2x1_ASAP7_75t_L   2
    and2  AND2x2_ASAP7_75t_L   1
    or2   OR2x2_ASAP7_75t_L    1
    ao22  AO22x1_ASAP7_75t_L   1
    aoi22 AOI22x1_ASAP7_75t_L  1
    ao21  AO21x1_ASAP7_75t_L   1
    oa21  OA21x2_ASAP7_75t_L   1
    xor2  XOR2x1_ASAP7_75t_L   1
}
set spare_reach 25.0
set spare_columns 10
set spare_logic_rows 6

# places where cells may stand, as row boxes in um
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc nearest_row_point {x y} {
    set best ""
    set best_distance 1e9
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0 + 2.0), $x1 - 2.0)}]
        set py [expr {($y0 + $y1) / 2.0}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$x1 - $x0 >= 6.0 && $distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return $best
}

proc farthest_row_point {clusters} {
    set worst ""
    set worst_distance 0.0
    foreach box $::row_boxes {
        lassign $box x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2.0}]
        for {set x $x0} {$x <= $x1} {set x [expr {$x + 1.0}]} {
            set nearest 1e9
            foreach cluster $clusters {
                set nearest [expr {min($nearest, hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y))}]
            }
            if {$nearest > $worst_distance} {
                set worst_distance $nearest
                set worst [list $x $y]
            }
        }
    }
    return [list $worst $worst_distance]
}

# Rows lie only in the band between the bank rows and in the logic region north of the window, so the cluster grid
# covers these two: one line of points along the band and a grid over the logic region, each point moved onto the
# nearest row.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set south_top 0.0
set north_bottom 1e9
set north_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$core yMin] + 10 * $dbu} {
        set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
        set north_top [expr {max($north_top, [$box yMax] / double($dbu))}]
    }
}
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($dbu) / $spare_columns}]
set pitch_y [expr {($core_y1 - $north_top) / $spare_logic_rows}]
set clusters {}
for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set points [list [list $x [expr {($south_top + $north_bottom) / 2}]]]
    for {set row 0} {$row < $spare_logic_rows} {incr row} {
        lappend points [list $x [expr {$north_top + ($row + 0.5) * $pitch_y}]]
    }
    foreach point $points {
        set point [nearest_row_point {*}$point]
        if {[lsearch -exact $clusters $point] < 0} {
            lappend clusters $point
        }
    }
}

# Points moved off the macros leave gaps beside them, so clusters are added where a row is farther than the reach.
while {1} {
    lassign [farthest_row_point $clusters] worst worst_distance
    if {$worst_distance <= $spare_reach} break
    lappend clusters [nearest_row_point {*}$worst]
}
puts "spares: [llength $clusters] clusters at a pitch of [format %.1f $pitch_x] x [format %.1f $pitch_y] um,\
    farthest row point [format %.1f $worst_distance] um from a cluster"

# registers on an ungated clock, by place
set clock_nets [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [lsearch -exact $clock_nets [$iterm getNet]] >= 0} {
            lassign [$iterm getAvgXY] found x y
            lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$iterm getNet]]
        }
    }
}

# The flops of a cluster take ring_clk where at least a fifth of the registers within 10 um are ring registers,
# since the ring logic is small and has that one cluster among its registers, and clk elsewhere.
proc cluster_clock {x y} {
    set ring_net [[$::block findBTerm ring_clk] getNet]
    set core_net [[$::block findBTerm clk] getNet]
    set near 0
    set ring 0
    foreach register $::registers {
        lassign $register register_x register_y net
        if {hypot($register_x - $x, $register_y - $y) <= 10.0} {
            incr near
            if {$net eq $ring_net} {
                incr ring
            }
        }
    }
    return [expr {$near > 0 && 5 * $ring >= $near ? $ring_net : $core_net}]
}

# cells of each cluster, side by side from the cluster point, then legalized with the rest
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_count 0
set clock_clusters {}
set index 0
foreach cluster $clusters {
    lassign $cluster cluster_x cluster_y
    set clock_net [cluster_clock $cluster_x $cluster_y]
    dict incr clock_clusters [$clock_net getName]
    set low [odb::dbNet_create $block spare_c${index}_low]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_c${index}_tielo]
    [$tie findITerm L] connect $low
    set cells [list $tie]
    foreach {kind master count} $spare_kinds {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_c${index}_${kind}_$copy]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
                    if {[$iterm isClocked]} {
                        $iterm connect $clock_net
                    } else {
                        $iterm connect $low
                    }
                }
            }
            lappend cells $inst
            incr spare_count
        }
    }
    set x [expr {round(($cluster_x - 4.0) * $dbu)}]
    set y [expr {round($cluster_y * $dbu) - $site_height / 2}]
    set offset 0
    foreach inst $cells {
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
        if {![string match *_dff_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    incr index
}
global_connect
puts "spares: $spare_count spare cells and [llength $clusters] tie cells, flops of clusters by clock: $clock_clusters"

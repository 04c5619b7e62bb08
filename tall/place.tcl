set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source [file dirname [info script]]/../flow/setup.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# first placement, for the chains
set density 0.70
global_placement -density $density -skip_routability

# scan chains
source [file dirname [info script]]/../flow/scan_stitch.tcl

# Every port that switches gets a buffer of its own, which sign-off asks for.
buffer_ports -inputs -outputs

# The reset source selects stay as built, since a rebuilt select may lose the cut that case analysis makes.
foreach inst [$block getInsts] {
    if {[string match *u_reset_select [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# timed placement
global_placement -incremental -timing_driven -routability_driven -density $density
estimate_parasitics -placement
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# The south bank row covers the south core edge, so the nearest rows to the ring, clock and reset pins are in the
# band between the bank rows. The ring node and its reset synchronizer are moved into the band straight above or
# below where the placer put them, and legalized there with the rest. The core reset synchronizer stays where the
# placer put it, among its loads: its output gates md_valid within the port's 227 ps, which it missed by 154 ps
# from the band in the first placement.
set band_bottom 0
set band_top 1000000000
set window_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getCoreArea] yMin] + 10 * $dbu} {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
        set band_top [expr {min($band_top, [$box yMin])}]
        set window_top [expr {max($window_top, [$box yMax])}]
    }
}
set band_low [expr {$band_bottom + round(2.5 * $dbu)}]
set band_high [expr {$band_top - round(2.5 * $dbu)}]
set moved 0
set band_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^(u_ring\.|u_ring_reset\.)} [$inst getName]]} continue
    if {[$inst isFixed]} continue
    incr band_cells
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    if {$y < $band_low || $y + $height > $band_high} {
        set y [expr {min(max($y, $band_low), $band_high - $height)}]
        $inst setLocation $x $y
        incr moved
    }
}
puts "place: $moved of $band_cells ring node and ring reset synchronizer cells moved into the band"

# spare cells, after the tie cells of the logic have been split
source [file dirname [info script]]/spares.tcl

# Each spare flop goes into the chain of its clock just ahead of the chained flop nearest to it, and shifts on the
# scan enable of that flop.
set chained {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend chained [list $inst $x $y [clock_port [[$inst findITerm CLK] getNet]]]
}
set spliced 0
foreach spare [$block getInsts] {
    if {![string match spare_c*_dff_* [$spare getName]]} continue
    set port [clock_port [[$spare findITerm CLK] getNet]]
    lassign [$spare getLocation] spare_x spare_y
    set nearest ""
    set best 1e18
    foreach entry $chained {
        lassign $entry inst x y flop_port
        if {$flop_port ne $port} continue
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    if {$nearest eq ""} {
        error "place: no chained flop on $port for [$spare getName]"
    }
    set link [odb::dbNet_create $block [$spare getName]_scan]
    [$spare findITerm SI] connect [[$nearest findITerm SI] getNet]
    [$spare findITerm SE] connect [[$nearest findITerm SE] getNet]
    [$spare findITerm QN] connect $link
    [$nearest findITerm SI] connect $link
    incr spliced
}
puts "place: $spliced spare flops spliced into the chains"
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_setup.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# cell density of the band and of the logic region, over their rows, and where the band's own cells stand
set density_report [open $reports/place_density.rpt w]
foreach {region low high} [list band $band_bottom $band_top logic $window_top [[$block getCoreArea] yMax]] {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $high} {
            set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
        }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
        lassign [$inst getLocation] x y
        if {$y >= $low && $y < $high} {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    puts $density_report [format "place density %s: %.1f um2 of cells on %.1f um2 of rows, %.1f%%" $region \
        [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / max($row_area, 1.0)}]]
}
set outside {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_ring\.|u_ring_reset\.)} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$y < $band_bottom || $y >= $band_top} {
        lappend outside [$inst getName]
    }
}
puts $density_report "place band: [llength $outside] ring node and ring reset synchronizer cells outside the band [lrange $outside 0 4]"
close $density_report

write_db $build/3_place.odb
write_def $build/3_place.def

# congestion of this placement, from a trial global route that is not kept
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt

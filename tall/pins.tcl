set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Spreads the ports evenly over one stretch of an edge, in bit order, taking the layers in turn.
proc place_edge_pins {patterns edge from to layers} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set names [lsort -dictionary $names]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            north { set location [list $along $::die_uy] }
            south { set location [list $along $::die_ly] }
            east { set location [list $::die_ux $along] }
            west { set location [list $::die_lx $along] }
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# north, source link over the source buffer and seed link west of it
set source_center [expr {$source_x + $source_width / 2}]
place_edge_pins {src_valid src_ready src_data[*]} north [expr {$source_center - 30}] [expr {$source_center + 30}] {M5 M7}
place_edge_pins {seed_valid seed_ready seed_data[*]} north [expr {$core_lx + 4}] [expr {$source_center - 34}] {M5 M7}

# West, reconstruction link within the band's height on M4 and M6, so that its nets need no M6 track over the banks,
# which the first placement found crowded.
place_edge_pins {rec_valid rec_addr[*] rec_ptr[*] rec_data[*]} west [expr {$band_ly + 2.5}] [expr {$band_uy - 2.5}] {M4 M6}

# east, mode decision link in the middle of the logic region
set logic_middle [expr {($logic_ly + $core_uy) / 2}]
place_edge_pins {md_ready md_valid md_data[*]} east [expr {$logic_middle - 30}] [expr {$logic_middle + 30}] {M4 M6}

# South, ring at the west, clocks and resets under the band's root buffers and synchronizers, scan at the east. Their
# nets run up over the south bank row to the band.
place_edge_pins {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]} south 6.0 62.0 {M5 M7}
place_edge_pins {ring_rst_n ring_clk clk rst_n test_mode} south 64.0 92.0 {M5}
place_edge_pins {scan_en scan_in[*] scan_out[*]} south 94.0 180.0 {M5 M7}

foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        error "pins: [$bterm getName] has no edge"
    }
}

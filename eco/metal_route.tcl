set platform $::env(FLOW_HOME)/platforms/asap7
set eco_dir [file normalize [file dirname [info script]]]
set input $::env(STAGE_INPUT)
set output $::env(STAGE_OUTPUT)
set began [clock seconds]

# changed nets and their layers
set changed {}
set net_file [open $::env(METAL_ROUTE_NETS)]
foreach name [split [read $net_file] \n] {
    set name [string trim $name]
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $net_file
if {![dict size $changed]} {
    error "metal route: no nets in $::env(METAL_ROUTE_NETS)"
}
if {![regexp {^M(\d)-M(\d)$} $::env(METAL_ROUTE_LAYERS) match bottom top] || $bottom < 2 || $top > 7
        || $bottom > $top} {
    error "metal route: layers $::env(METAL_ROUTE_LAYERS) are not a range within M2-M7"
}

# start database, written as DEF
if {[file extension $input] eq ".odb"} {
    read_db $input
    set block [ord::get_db_block]
    set dont_touch_cells {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend dont_touch_cells [$inst getName]
        }
    }
    set dont_touch_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend dont_touch_nets [$net getName]
        }
    }
    set properties {}
    foreach property [odb::dbProperty_getProperties $block] {
        lappend properties [$property getName] [$property getType] [$property getValue]
    }
    set start_def $output.start.def
    write_def $start_def
    ord::clear
} else {
    set dont_touch_cells {}
    set dont_touch_nets {}
    set properties {}
    set start_def $input
}

# The design is read again from the DEF, which carries no route guides. From the database the router follows the
# old guides of the changed nets and takes their wires off the upper layers.
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $tech_lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $start_def
set block [ord::get_db_block]

set changed_nets {}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "metal route: $name is not a signal net of the design"
    }
    lappend changed_nets $net
}

# The router moves the wires of other nets to make way, fixed and dont_touch ones too, but never those of a
# special net. Every other signal net is made special until the route is done.
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
        $net setSpecial
        lappend held_nets $net
    }
}

# The top routing layer stays at M7, since the router takes every wire above it off and routes the net anew. The
# changed nets keep their sound wires on all layers, and only their new pieces keep to the range.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach net $changed_nets {
    set timing_net [get_nets -quiet [list [$net getName]]]
    if {[llength $timing_net] != 1} {
        error "metal route: [$net getName] does not name exactly one net"
    }
    set_net_routing -layers $::env(METAL_ROUTE_LAYERS) $timing_net
}
global_route -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $output.drc.rpt -droute_end_iter 64 \
    -bridge_antennas -verbose 1
set drc [open $output.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $drc]]
close $drc

foreach net $held_nets {
    $net clearSpecial
}

# checks on the whole layout
drt::check_drc -output_file $output.check_drc.rpt
set drc [open $output.check_drc.rpt]
set check_markers [regexp -all -line {^\s*violation type} [read $drc]]
close $drc
set wiring_faults [check_wiring]
set antennas [check_antennas -report_file $output.antenna.rpt]

# What the DEF does not carry comes back from the start database: dont_touch, and the settings that the earlier
# stages left as block properties (types 0 to 3 are string, bool, int and double).
foreach name $dont_touch_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $dont_touch_nets {
    [$block findNet $name] setDoNotTouch 1
}
foreach {name type value} $properties {
    if {[odb::dbProperty_find $block $name] ne "NULL"} continue
    switch $type {
        0 { odb::dbStringProperty_create $block $name $value }
        1 { odb::dbBoolProperty_create $block $name $value }
        2 { odb::dbIntProperty_create $block $name $value }
        3 { odb::dbDoubleProperty_create $block $name $value }
    }
}
write_def $output.def
write_db $output.odb

# Cells, fill, pins, the power grid and every other net must be as they were, and no layer above the range may
# change. The comparison is with the layout before the edits where that is given, since edits that take wires off
# change the upper layers already.
set before $start_def
# The router takes the range as a request, and may leave it for a net that it cannot route there, so the layers that
# may change can reach above it (METAL_ROUTE_CHANGE_TOP).
set change_top [expr {[info exists ::env(METAL_ROUTE_CHANGE_TOP)] ? $::env(METAL_ROUTE_CHANGE_TOP) : "M$top"}]
if {[info exists ::env(METAL_ROUTE_BASE)]} {
    set before $::env(METAL_ROUTE_BASE)
}
set status [catch {exec python3 $eco_dir/metal_compare.py --lef $tech_lef --before $before --after $output.def \
    --nets $::env(METAL_ROUTE_NETS) --top $change_top 2>@1} comparison]
puts $comparison
set summary [open $output.rpt w]
puts $summary $comparison
set line "metal route: [llength $changed_nets] nets routed on $::env(METAL_ROUTE_LAYERS), $markers router DRC markers,\
    $check_markers DRC markers on the layout, $wiring_faults wiring faults, $antennas antenna violations,\
    [expr {[clock seconds] - $began}] s"
puts $line
puts $summary $line
close $summary
if {$status || $markers || $check_markers || $wiring_faults || $antennas} {
    error "metal route: the layout fails its checks"
}
if {$start_def ne $input} {
    file delete $start_def
}

set stage_input $::env(BUILD_DIR)/5_route.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set start [clock seconds]

# modes and scenes
# The first set_mode drops the flow constraints that setup.tcl read. The functional mode keeps the two corners of
# setup.tcl as its scenes, and the shift mode gets two of its own on the same libraries.
foreach mode {func shift} {
    set_mode $mode
    set ::env(SDC_MODE) $mode
    read_sdc $sdc_file
}
foreach {corner pvt} {slow SS fast FF} {
    set libraries {}
    foreach vt {LVT SLVT} {
        lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib
    define_scene shift_$corner -mode shift -liberty $libraries
}
set scenes {func SS slow func FF fast shift SS shift_slow shift FF shift_fast}

proc worst_slack {scene side} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        error "eco: no $side slack in scene $scene"
    }
    return $worst
}

proc report_scenes {label} {
    set worst {max 1e9 min 1e9}
    foreach {mode corner scene} $::scenes {
        set setup [worst_slack $scene max]
        set hold [worst_slack $scene min]
        dict set worst max [expr {min([dict get $worst max], $setup)}]
        dict set worst min [expr {min([dict get $worst min], $hold)}]
        set line [format "eco: %-6s %-5s %-2s setup %8.1f ps  hold %6.1f ps" $label $mode $corner $setup $hold]
        puts $line
        puts $::summary $line
    }
    return $worst
}

# timing on the extracted wires
set summary [open $reports/eco_summary.rpt w]
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
set before [report_scenes before]

# repair only below the margins
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set repair_setup [expr {[dict get $before max] < $setup_margin}]
set repair_hold [expr {[dict get $before min] < $hold_margin}]
file delete $reports/eco_drc.rpt

if {!$repair_setup && !$repair_hold} {
    set line "eco: nothing to repair at margins of $setup_margin ps setup and $hold_margin ps hold,\
        the routed database is written unchanged, [expr {[clock seconds] - $start}] s"
    puts $line
    puts $summary $line
    close $summary
    write_db $build/6_final.odb
    write_def $build/6_final.def
    exit
}

# cells and their signal nets before the repair
remove_fillers
set masters {}
set nets_of {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set nets_of [$inst getName] $nets
}
set wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wires [$net getName] "[[$net getWire] getLength] [[$net getWire] length]"
    }
}

# repair by sizing and buffering
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} -skip_last_gasp
}
if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin
}

# changed cells
set resized 0
set added 0
set changed {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    dict set changed $name 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set removed 0
dict for {name nets} $nets_of {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
        foreach net $nets {
            dict set touched $net 1
        }
    }
}

# Unchanged cells are locked while the new and resized ones are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# reroute the touched nets
# Repair already takes the wires off most nets that it changes, so the nets routed again are found by comparing
# each net's wire with its wire before the repair.
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt \
    -droute_end_iter 64 -verbose 1

# fill as in routing
set fillers {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement
set rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && (![dict exists $wires [$net getName]]
            || [dict get $wires [$net getName]] ne "[$wire getLength] [$wire length]")} {
        incr rerouted
    }
}

write_db $build/6_final.odb
write_def $build/6_final.def

# timing of the repaired layout
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
report_scenes after
set line "eco: $resized cells resized, $added added, $removed removed, $rerouted nets routed again,\
    [expr {[clock seconds] - $start}] s"
puts $line
puts $summary $line
close $summary

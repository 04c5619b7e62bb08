set stage_input $::env(ECO_START)
set flow_dir [file normalize [file dirname [info script]]/../flow]
set eco_dir [file normalize [file dirname [info script]]]
source $flow_dir/setup.tcl
set ::clock_tree_built 1
set work $build/eco
file mkdir $work
set began [clock seconds]
set stage_began $began
set stage_times {}

proc stage_done {name} {
    set now [clock seconds]
    lappend ::stage_times $name [expr {$now - $::stage_began}]
    puts "eco: stage $name [expr {$now - $::stage_began}] s"
    set ::stage_began $now
}

# modes and scenes as in the post-route stage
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
        set line [format "eco: %-7s %-5s %-2s setup %8.1f ps  hold %6.1f ps" $label $mode $corner $setup $hold]
        puts $line
        puts $::summary $line
    }
    return $worst
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc current_masters {} {
    set masters {}
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc physical_only {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# timing of the release layout
set summary [open $reports/eco_summary.rpt w]
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
report_scenes start
stage_done timing

# start state, to count what the change did
set start_cells {}
foreach inst [$block getInsts] {
    if {[physical_only $inst]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_masters [current_masters]
set start_wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] "[[$net getWire] getLength] [[$net getWire] length]"
    }
}

# connectivity of the database for the cone comparison
set dump [open $work/database.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set line [list I [$inst getName] [$master getName] [$master getType] $x $y [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend line [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
    }
    puts $dump [join $line \t]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $dump [join [list T [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]] \t]
}
close $dump

# changed registers and their new cones
set liberties [glob $lib_dir/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib.gz]
set lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef]
set cone_log [exec python3 $eco_dir/cone_edit.py --reference $::env(ECO_REFERENCE) --netlist $::env(ECO_NETLIST) \
    --database $work/database.txt --lef {*}$lefs --liberty {*}$liberties --edits $work/edits.txt 2>@1]
puts $cone_log
puts $summary $cone_log
stage_done cones

# edits, with the global route open for the touched nets
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set new_cells {}
set touched {}
set dead_candidates {}
set edits [open $work/edits.txt]
while {[gets $edits line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        cell {
            lassign $fields kind name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "eco: cell $name of $master not made"
            }
            lappend new_cells $inst
        }
        net {
            set net [odb::dbNet_create $block [lindex $fields 1]]
            $net setSigType SIGNAL
        }
        connect {
            lassign $fields kind name pin net_name
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "eco: no net $net_name"
            }
            [[$block findInst $name] findITerm $pin] connect $net
            dict set touched $net_name 1
        }
        register {
            lassign $fields kind name pin net_name
            set inst [$block findInst $name]
            set iterm [$inst findITerm $pin]
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect [$block findNet $net_name]
            dict set touched $net_name 1
            lappend dead_candidates $old_net
        }
    }
}
close $edits

# gates left without loads go, back to the registers, ports and macros
proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

while {[llength $dead_candidates]} {
    set net [lindex $dead_candidates end]
    set dead_candidates [lrange $dead_candidates 0 end-1]
    if {[load_count $net]} {
        dict set touched [$net getName] 1
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
    }
    if {$driver eq "" || [[$driver getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
            || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$driver getMaster] getName]]} continue
    set inputs {}
    set live 0
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || $other eq $net || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "OUTPUT"} {
            incr live [load_count $other]
        } else {
            lappend inputs $other
        }
    }
    if {$live} continue
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    lappend dead_candidates {*}$inputs
}
stage_done edits

# new cells start at the mean of their pins
foreach round {1 2 3 4 5} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach net [signal_nets $inst] {
            foreach iterm [$net getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst || (![$other isPlaced] && $round == 1)} continue
                set box [$other getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Cells of the release layout that keep their size are locked while the others are legalized, so that only
# new and resized cells move.
proc legalize_changed {} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells $name]
                && [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Repair may change only the new cells and the nets that they touch. The release cells, nets and clock tree are
# marked untouchable meanwhile, and the release cells are also locked, since repair otherwise shifts them by a
# few sites to make room for the cells that it sizes up.
proc protect_start {on} {
    foreach inst [$::block getInsts] {
        set start [dict exists $::start_cells [$inst getName]]
        $inst setDoNotTouch [expr {$on && $start}]
        if {$start && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus [expr {$on ? "LOCKED" : "PLACED"}]
        }
    }
    foreach net [$::block getNets] {
        $net setDoNotTouch 0
    }
    if {!$on} return
    foreach net [$::block getNets] {
        set open 0
        foreach iterm [$net getITerms] {
            if {![dict exists $::start_cells [[$iterm getInst] getName]]} {
                set open 1
                break
            }
        }
        if {!$open || [$net getSigType] eq "CLOCK"} {
            $net setDoNotTouch 1
        }
    }
}

# nets to route again: those of cells that are new or resized since the last route, and those left by the edits
proc touched_nets {masters extra} {
    set touched $extra
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        foreach net [signal_nets $inst] {
            dict set touched [$net getName] 1
        }
    }
    return $touched
}

# the new cells are sized and buffered on placement parasitics before they are routed
legalize_changed
stage_done placement
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
# The new cone aims past the margin by what routing took from it in trials, about 25 ps.
protect_start 1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin [expr {$setup_margin + 25}]
protect_start 0
legalize_changed
stage_done sizing

# The report of the last router run is also kept as eco_drc.rpt, which the routed-layout check reads.
proc detail_route_eco {label} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::reports/eco_drc_$label.rpt \
        -droute_end_iter 64 -verbose 1
    file copy -force $::reports/eco_drc_$label.rpt $::reports/eco_drc.rpt
}

proc route_touched {touched label} {
    foreach name [dict keys $touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::reports/congestion_$label.rpt
    # The router can stop on a pin without access (DRT-1231) on a net that the change did not touch. The wires of
    # the nets that the message names are taken off too, and it runs once more.
    if {[catch {detail_route_eco $label} message]} {
        set retried 0
        if {[string match "*DRT-1231*" $message]} {
            foreach {match name} [regexp -all -inline {([^\s/]+)/[^\s/.]+} $message] {
                set inst [$::block findInst $name]
                if {$inst eq "NULL"} continue
                foreach net [signal_nets $inst] {
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                        incr retried
                    }
                }
            }
        }
        if {!$retried} {
            error $message
        }
        puts "eco: $retried more nets taken off after DRT-1231"
        detail_route_eco $label
    }
    set drc [open $::reports/eco_drc_$label.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
    return $markers
}
set markers [route_touched [touched_nets $start_masters $touched] functional]
stage_done routing

# fill as in routing
proc fill {} {
    set fillers {}
    foreach vt {L SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
    check_placement
}
fill
stage_done fill

# timing after the change, and repair only below the margins
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
set routed_slack [report_scenes routed]
set repair_setup [expr {[dict get $routed_slack max] < $setup_margin}]
set repair_hold [expr {[dict get $routed_slack min] < $hold_margin}]
stage_done timing_routed

if {$repair_setup || $repair_hold} {
    remove_fillers
    set routed_masters [current_masters]
    global_route -start_incremental
    protect_start 1
    if {$repair_setup} {
        repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} -skip_last_gasp
    }
    if {$repair_hold} {
        repair_timing -hold -hold_margin $hold_margin
    }
    protect_start 0
    legalize_changed
    set markers [route_touched [touched_nets $routed_masters {}] repair]
    fill
    stage_done repair
}

# what changed against the release layout
set added 0
set removed 0
set resized 0
set moved 0
set moved_cells {}
set added_masters {}
set final_cells {}
foreach inst [$block getInsts] {
    if {[physical_only $inst]} continue
    set name [$inst getName]
    dict set final_cells $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        dict incr added_masters [[$inst getMaster] getName]
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
        lappend moved_cells $name
    }
}
set removed_list {}
foreach name [dict keys $start_cells] {
    if {![dict exists $final_cells $name]} {
        incr removed
        lappend removed_list $name
    }
}
set rerouted 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && (![dict exists $start_wires [$net getName]]
            || [dict get $start_wires [$net getName]] ne "[$wire getLength] [$wire length]")} {
        incr rerouted
    }
}
set changes [open $reports/eco_changes.rpt w]
foreach name $removed_list {
    puts $changes "removed $name [lindex [dict get $start_cells $name] 0]"
}
foreach {master count} [lsort -stride 2 $added_masters] {
    puts $changes "added $count $master"
}
foreach name $moved_cells {
    puts $changes "moved $name"
}
close $changes

write_db $build/6_final.odb
write_def $build/6_final.def

# timing of the final layout
extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
report_scenes final
stage_done final
set line "eco: $added cells added, $removed removed, $resized resized, $moved moved, $rerouted nets routed again,\
    $markers DRC markers, [expr {[clock seconds] - $began}] s"
puts $line
puts $summary $line
puts $summary "eco: stage times $stage_times"
close $summary
if {$markers} {
    error "eco: $markers DRC markers are left"
}

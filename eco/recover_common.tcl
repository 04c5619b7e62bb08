set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/setup.tcl
set ::clock_tree_built 1
set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin $::env(RECOVER_HOLD_MARGIN)
set began [clock seconds]
set stage_began $began
set stage_times {}

proc stage_done {name} {
    set now [clock seconds]
    lappend ::stage_times $name [expr {$now - $::stage_began}]
    puts "recover $::stage: step $name [expr {$now - $::stage_began}] s"
    set ::stage_began $now
}

# modes and scenes of the post-route stage
foreach mode {func shift} {
    set_mode $mode
    set ::env(SDC_MODE) $mode
    read_sdc $sdc_file
}
proc corner_libraries {pvt} {
    set libraries {}
    foreach vt {LVT SLVT} {
        lappend libraries $::lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    lappend libraries $::lib_dir/fakeram_256x128.lib $::lib_dir/fakeregfile_64x64.lib
    return $libraries
}
foreach {corner pvt} {slow SS fast FF} {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $pvt]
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
        error "recover: no $side slack in scene $scene"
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
        set line [format "recover %s: %-7s %-5s %-2s setup %8.1f ps  hold %6.1f ps" $::stage $label $mode $corner \
            $setup $hold]
        puts $line
        puts $::summary $line
    }
    return $worst
}

# The layout tool's own extraction gives short nets about a fifth more capacitance than sign-off's (run R20), so
# the stages time the layout on parasitics from the open extractor that sign-off uses, with the same rules.
proc extract {} {
    set ::env(OPEN_EXTRACT_DEF) $::build/recover_$::stage.extract.def
    set ::env(OPEN_EXTRACT_SPEF) $::build/recover_$::stage.spef
    write_def $::env(OPEN_EXTRACT_DEF)
    exec openroad -no_splash -exit [file dirname $::flow_dir]/eco/open_extract.tcl \
        > $::build/recover_$::stage.extract.log 2>@1
    read_spef $::env(OPEN_EXTRACT_SPEF)
    file delete $::env(OPEN_EXTRACT_DEF)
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

proc physical_only {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

proc current_masters {} {
    set masters {}
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# A buffer goes by joining its loads to its input net. One that drives a port stays.
proc remove_buffer {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$input eq "" || $output eq "" || [llength [$output getBTerms]]} {
        return {}
    }
    # Behind an input port it goes only where its loads are buffers, so that the port keeps its buffer.
    if {[llength [$input getBTerms]]} {
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst && ![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                return {}
            }
        }
    }
    set touched [list [$input getName]]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
    }
    odb::dbNet_destroy $output
    return $touched
}

# Fillers come out and the global route opens for the edits.
proc open_edits {} {
    remove_fillers
    global_route -start_incremental
}

# Buffers and inverters of the scan enable and test mode trees. Both modes hold these ports constant, so the layout
# tool's limit checks pass over their nets, while sign-off's slew check does not.
proc constant_tree {} {
    set tree {}
    set nets {}
    foreach port {scan_en test_mode} {
        lappend nets [[$::block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $tree [$inst getName]]
                    || ![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} continue
            dict set tree [$inst getName] 1
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
    return $tree
}

# stage start, to count what the stage did
set summary [open $reports/recover_$stage.rpt w]
set start_cells {}
foreach inst [$block getInsts] {
    if {[physical_only $inst]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wires {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set start_wires [$net getName] "[[$net getWire] getLength] [[$net getWire] length]"
    }
}

# Cells that keep their master and place are locked while the others are legalized, so that only new and
# resized cells move.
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

# nets to route again: those of cells that are new or resized since the masters given, and the ones named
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

# The report of the last router run is kept as recover_drc.rpt, which the routed-layout check reads.
proc detail_route_eco {label} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $::reports/recover_drc_$label.rpt \
        -droute_end_iter 64 -verbose 1
    file copy -force $::reports/recover_drc_$label.rpt $::reports/recover_drc.rpt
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
        puts "recover $::stage: $retried more nets taken off after DRT-1231"
        detail_route_eco $label
    }
    set drc [open $::reports/recover_drc_$label.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
    return $markers
}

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

# counts against the stage start, the database and the final timing
proc finish_stage {markers} {
    set added 0
    set removed 0
    set resized 0
    set moved 0
    set swapped 0
    set final_cells {}
    foreach inst [$::block getInsts] {
        if {[physical_only $inst]} continue
        set name [$inst getName]
        dict set final_cells $name 1
        if {![dict exists $::start_cells $name]} {
            incr added
            continue
        }
        lassign [dict get $::start_cells $name] master location orient
        set now [[$inst getMaster] getName]
        if {$master ne $now} {
            # a change of threshold alone keeps the footprint
            if {[regsub {_ASAP7_75t_S?L$} $master {}] eq [regsub {_ASAP7_75t_S?L$} $now {}]} {
                incr swapped
            } else {
                incr resized
            }
        }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
        }
    }
    foreach name [dict keys $::start_cells] {
        if {![dict exists $final_cells $name]} {
            incr removed
        }
    }
    set rerouted 0
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && (![dict exists $::start_wires [$net getName]]
                || [dict get $::start_wires [$net getName]] ne "[$wire getLength] [$wire length]")} {
            incr rerouted
        }
    }
    set hold_cells 0
    set area 0.0
    foreach inst [$::block getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr hold_cells
        }
        set master [$inst getMaster]
        if {![physical_only $inst] && ![$master isBlock] && ![string match {DECAP*} [$master getName]]
                && ![string match {FILLER*} [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        }
    }
    write_db $::stage_output.odb
    write_def $::stage_output.def
    extract
    set final [report_scenes final]
    set line [format "recover %s: %d cells added, %d removed, %d resized, %d swapped, %d moved, %d nets routed\
        again, %d DRC markers, %d hold cells, %.1f um2 of logic cells, %d s" $::stage $added $removed $resized \
        $swapped $moved $rerouted $markers $hold_cells $area [expr {[clock seconds] - $::began}]]
    puts $line
    puts $::summary $line
    puts $::summary "recover $::stage: step times $::stage_times"
    close $::summary
    if {$markers} {
        error "recover $::stage: $markers DRC markers are left"
    }
    # A stage keeps its margins, or leaves the worst slack no worse than it found it. Where hold is repaired on the
    # missed ends alone, the base's last stage repairs hold again, so the size stage may leave it below the margin.
    set sides [list max $::setup_margin min $::hold_margin]
    if {[info exists ::env(RECOVER_HOLD_MISSED)] && $::stage eq "size"} {
        set sides [list max $::setup_margin]
    }
    foreach {side margin} $sides {
        set bound [expr {min($margin, [dict get $::start_slack $side]) - 0.05}]
        if {[dict get $final $side] < $bound} {
            error "recover $::stage: worst [expr {$side eq "max" ? "setup" : "hold"}] slack\
                [format %.1f [dict get $final $side]] ps is below [format %.1f $bound] ps"
        }
    }
}

source [file dirname [info script]]/handoff_libraries.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]

# netlist
# Fill, decap and tap cells carry no logic, so the netlist leaves them out as the equivalence check does.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff/$top.v

# parasitics
# The kit has one set of extraction rules, so the slow and the fast SPEF are the same extraction. A layout that its
# stages timed on the open extractor's parasitics (HANDOFF_SPEF) hands those on.
if {[info exists ::env(HANDOFF_SPEF)]} {
    file copy -force $::env(HANDOFF_SPEF) $handoff/${top}_SS.spef
    file copy -force $::env(HANDOFF_SPEF) $handoff/${top}_FF.spef
} else {
    # The layout tool's extraction options (EXTRACT_OPTIONS) keep the via resistance, which its plain extraction
    # leaves out of the SPEF, and ground the couplings at their full value.
    extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
    write_spef $handoff/${top}_SS.spef
    write_spef $handoff/${top}_FF.spef
}

# abstract
# The M8 straps become supply pins beside the M9 ones. Their shapes and the vias that reach them leave the
# layout first, so that the abstract obstructs only M1 to M7 and the top can reach the mesh.
set pin_layers {M8 M9}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getTopLayer] getName] in $pin_layers} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni $pin_layers} {
                continue
            }
            if {[$layer getName] eq "M8"} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
            }
            odb::dbSBox_destroy $box
        }
    }
}
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir

# final netlist, without fill, decap and tap cells, under the file name that the shift bench reads
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $scan_dir/5_route.v

# chains, traced from each scan output back to its input
set handle [open $scan_dir/chains.txt w]
set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
        error "scan: chain $chain has no ports"
    }
    set net [$scan_out getNet]
    set flops 0
    set inversions 0
    while {$net ne [$scan_in getNet]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan: chain $chain has an undriven net [$net getName] after $flops flops"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            if {[dict exists $on_chain [$inst getName]]} {
                error "scan: chain $chain passes [$inst getName] again"
            }
            dict set on_chain [$inst getName] $chain
            incr flops
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            if {[string match *INV $kind]} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: chain $chain passes $master [$inst getName] after $flops flops"
        }
        if {$net eq "NULL"} {
            error "scan: chain $chain is open at [$inst getName]"
        }
    }
    puts $handle "$chain $flops [expr {$inversions % 2}]"
    puts "scan: chain $chain of $flops flops, [expr {$inversions % 2 ? "inverting" : "in phase"}]"
}
close $handle

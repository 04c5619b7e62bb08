source [file dirname [info script]]/handoff_libraries.tcl
read_db $build/6_final.odb
set block [ord::get_db_block]

# clock port of a flop, back through the tree's buffers and clock gates
proc clock_port {net} {
    global clock_of
    set start [$net getName]
    if {[info exists clock_of($start)]} {
        return $clock_of($start)
    }
    set port ""
    while {$port eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock net [$net getName] is driven by $master [$inst getName]"
        }
        if {[info exists clock_of([$net getName])]} {
            set port $clock_of([$net getName])
        }
    }
    set clock_of($start) $port
    return $port
}

# chains, traced from each scan output back to its input
set ports {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
set chains {}
foreach port [lsort -dictionary $ports] {
    regexp {\[(\d+)\]} $port -> chain
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm $port]
    if {$scan_in eq "NULL" || [$scan_out getNet] eq "NULL"} {
        error "scan: chain $chain has no ports"
    }
    set net [$scan_out getNet]
    set flops {}
    set clocks {}
    set inversions 0
    while {$net ne [$scan_in getNet]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan: chain $chain has an undriven net [$net getName] after [llength $flops] flops"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            if {[info exists on_chain([$inst getName])]} {
                error "scan: chain $chain passes [$inst getName] again"
            }
            set on_chain([$inst getName]) $chain
            lappend flops [$inst getName]
            dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
            incr inversions
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            if {[string match *INV $kind]} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: chain $chain passes $master [$inst getName] after [llength $flops] flops"
        }
        if {$net eq "NULL"} {
            error "scan: chain $chain is open at [$inst getName]"
        }
    }
    if {[dict size $clocks] != 1} {
        error "scan: chain $chain has flops on [dict keys $clocks]"
    }
    lappend chains [list $chain [dict keys $clocks] [lreverse $flops] $inversions]
}

# scan DEF
# Length and parity go in comments, which readers of the SCANCHAINS section pass over. Parity 1 means that
# scan_out gives back the complement of the bit shifted in.
set handle [open $handoff/${top}_scan.def w]
puts $handle "VERSION 5.8 ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DESIGN [$block getName] ;"
puts $handle ""
puts $handle [format "# %-8s %-10s %6s %11s %7s" chain partition flops inversions parity]
foreach entry $chains {
    lassign $entry chain clock flops inversions
    puts $handle [format "# %-8s %-10s %6d %11d %7d" scan_$chain $clock [llength $flops] $inversions \
        [expr {$inversions % 2}]]
}
puts $handle ""
puts $handle "SCANCHAINS [llength $chains] ;"
foreach entry $chains {
    lassign $entry chain clock flops inversions
    puts $handle "  - scan_$chain"
    puts $handle "    + PARTITION $clock"
    puts $handle "    + START PIN scan_in\[$chain\]"
    puts $handle "    + ORDERED"
    foreach flop $flops {
        puts $handle "      $flop ( IN SI ) ( OUT QN )"
    }
    puts $handle "    + STOP PIN scan_out\[$chain\] ;"
    puts "scan: chain $chain on $clock, [llength $flops] flops, parity [expr {$inversions % 2}]"
}
puts $handle "END SCANCHAINS"
puts $handle ""
puts $handle "END DESIGN"
close $handle

# The port that clocks a net, through clock gates, buffers and inverters.
proc clock_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        if {[dict exists $inputs CLK]} {
            set net [dict get $inputs CLK]
        } elseif {[llength $inputs] == 2} {
            set net [lindex $inputs 1]
        } else {
            return ""
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    switch $port {
        clk { lappend core_flops [list $inst $x $y] }
        ring_clk { lappend ring_flops [list $inst $x $y] }
        default { error "scan: [$inst getName] is clocked from '$port'" }
    }
}

# Chains 0 to 14 take the core flops in strips of equal count from west to east, and chain 15 the ring flops.
# Each chain runs north through the west half of its strip and back south through the east half, so that both
# ends lie near the scan pins on the south edge.
set core_chains 15
set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains [lsort -integer -index 1 $ring_flops]

set stitched {}
set chain 0
foreach strip $chains {
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # The RTL ties the scan output low, so the tie cell goes.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $previous
    lappend stitched [llength $order]
    incr chain
}

set core_lengths [lrange $stitched 0 [expr {$core_chains - 1}]]
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
if {$shortest < 0.9 * $longest} {
    error "scan: core chains of $shortest to $longest flops"
}
puts "scan: chain lengths $stitched"

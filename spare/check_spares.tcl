set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach 25.0
set share_min 1.0
set share_max 2.0
# spares that an ECO has taken, by instance name, which must no longer be tied
set taken [expr {[info exists ::env(CHECK_SPARES_TAKEN)] ? $::env(CHECK_SPARES_TAKEN) : {}}]

set failures 0
proc verdict {name ok detail} {
    puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        incr ::failures
    }
}

# clusters and kinds
set clusters {}
set kinds {}
set placed 0
set spares 0
set untied {}
set clock_problems {}
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} {
        continue
    }
    incr placed
    if {![regexp {^spare_c([0-9]+)_(.*)$} [$inst getName] -> cluster kind]} continue
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    if {$kind eq "tielo"} continue
    incr spares
    dict incr kinds [regsub {_[0-9]+$} $kind ""]
    set low [$block findNet spare_c${cluster}_low]
    set is_taken [expr {[lsearch -exact $taken [$inst getName]] >= 0}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isClocked]} {
            if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && $net ne $clock_net)} {
                lappend clock_problems [$inst getName]
            }
        } elseif {!$is_taken && ($net eq "NULL" || $net ne $low)} {
            lappend untied [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
set cluster_count [dict size $clusters]
set share [expr {100.0 * $spares / $placed}]
set mix {}
foreach kind [lsort [dict keys $kinds]] {
    lappend mix "$kind [dict get $kinds $kind]"
}
verdict spare-count [expr {$share >= $share_min && $share <= $share_max}] \
    "$spares spare cells in $cluster_count clusters, [format %.2f $share]% of $placed placed cells (bounds $share_min-$share_max%): [join $mix {, }]"
verdict spare-tie [expr {[llength $untied] == 0}] \
    "[llength $untied] spare inputs not on their cluster's tie net, [llength $taken] spares taken [lrange $untied 0 4]"
verdict spare-clock [expr {[llength $clock_problems] == 0}] \
    "[llength $clock_problems] spare flops off the clock [lrange $clock_problems 0 4]"

# Every point of every row must have a whole cluster within the reach: the farthest corner of the cluster's
# bounding box counts.
set boxes {}
dict for {cluster cells} $clusters {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach cell $cells {
        set x0 [expr {min($x0, [lindex $cell 0])}]
        set y0 [expr {min($y0, [lindex $cell 1])}]
        set x1 [expr {max($x1, [lindex $cell 2])}]
        set y1 [expr {max($y1, [lindex $cell 3])}]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
}
set worst 0.0
set worst_point ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu} {set x [expr {$x + 2.0}]} {
        set nearest 1e9
        foreach cluster_box $boxes {
            lassign $cluster_box x0 y0 x1 y1
            set nearest [expr {min($nearest, hypot(max(abs($x0 - $x), abs($x1 - $x)), max(abs($y0 - $y), abs($y1 - $y))))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [format "(%.1f, %.1f)" $x $y]
        }
    }
}
verdict spare-reach [expr {$worst <= $reach}] \
    "every row point has a whole cluster within [format %.1f $worst] um (at $worst_point), bound $reach um"

puts "spare check: $failures failed"
exit [expr {$failures > 0}]

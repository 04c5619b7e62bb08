set platform $::env(FLOW_HOME)/platforms/asap7
set report_file $::env(CONGESTION_REPORT)
set def_file $::env(CONGESTION_DEF)
foreach file [list $report_file $def_file] {
    if {![file isfile $file] || [file size $file] == 0} {
        error "congestion: $file is missing or empty"
    }
}
lassign $::env(CONGESTION_BOX) box_lx box_ly box_ux box_uy
set adjustment 0.25

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# gcells of the route stage's report inside the box
# Each entry names its nets, the adjusted capacity and the usage of one gcell.
set stream [open $report_file]
set text [read $stream]
close $stream
set pattern {violation type: (\w+) congestion\n\tsrcs: ([^\n]*)\n\tcomment: capacity:(\d+) usage:(\d+) congestion:\d+\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
set entries [regexp -all -inline $pattern $text]
set listed [regexp -all {violation type:} $text]
if {[llength $entries] / 9 != $listed} {
    error "congestion: read [expr {[llength $entries] / 9}] of $listed entries in $report_file"
}
set edges 0
set capacity 0
set usage 0
set nets {}
foreach {all direction sources edge_capacity edge_usage lx ly ux uy} $entries {
    if {$ux <= $box_lx || $lx >= $box_ux || $uy <= $box_ly || $ly >= $box_uy} continue
    incr edges
    incr capacity $edge_capacity
    incr usage $edge_usage
    foreach source $sources {
        dict incr nets [string range $source 4 end]
    }
}
if {$edges == 0} {
    error "congestion: no entry of $report_file lies in the box $::env(CONGESTION_BOX)"
}
set tracks [expr {round($capacity / (1.0 - $adjustment))}]
puts [format "box %s: %d gcells over, adjusted capacity %d, usage %d, about %d tracks before adjustment, %d free" \
    $::env(CONGESTION_BOX) $edges $capacity $usage $tracks [expr {$tracks - $usage}]]

# register or macro group of an instance, from the names of the flat netlist
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(u_window\.g_bank)\[\d+\]\.u_bank\.u_ram$} $name -> group]} {
        return "$group macros"
    }
    if {[regexp {^((g_[a-z]+\[\d+\]\.)?u_[a-z]+(\.(g_[a-z]+\[\d+\]\.)?u_[a-z]+)*)\.([a-z_]+[a-z])} $name -> path - - - register]} {
        return [regsub -all {\[\d+\]} $path ""].$register
    }
    return ""
}

# nearest named instances behind and ahead of a net, through unnamed logic
proc reach {net direction depth} {
    set found {}
    set frontier [list $net]
    set seen {}
    for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
        set next {}
        foreach current $frontier {
            if {[dict exists $seen $current]} continue
            dict set seen $current 1
            foreach bterm [$current getBTerms] {
                if {($direction eq "back") == ([$bterm getIoType] eq "INPUT")} {
                    dict set found "port [$bterm getName]" 1
                }
            }
            foreach iterm [$current getITerms] {
                set output [$iterm isOutputSignal]
                if {($direction eq "back") != $output} continue
                set instance [$iterm getInst]
                set unit [unit_of [$instance getName]]
                if {$unit ne ""} {
                    dict set found $unit 1
                    continue
                }
                foreach other [$instance getITerms] {
                    if {($direction eq "back") ? [$other isInputSignal] : [$other isOutputSignal]} {
                        if {[$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    lsort [dict keys $found]
}

# source and sink units, and wire inside the box by layer
set pairs {}
set layers {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set missing 0
dict for {name count} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr missing
        continue
    }
    set key "[join [reach $net back 12] {, }] to [join [reach $net ahead 12] {, }]"
    dict incr pairs $key
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set lx [expr {max([$shape xMin], $box_lx * $dbu)}]
        set ux [expr {min([$shape xMax], $box_ux * $dbu)}]
        set ly [expr {max([$shape yMin], $box_ly * $dbu)}]
        set uy [expr {min([$shape yMax], $box_uy * $dbu)}]
        if {$lx >= $ux || $ly >= $uy} continue
        if {![dict exists $layers $layer]} {
            dict set layers $layer 0.0
        }
        dict set layers $layer [expr {[dict get $layers $layer] + double(max($ux - $lx, $uy - $ly)) / $dbu}]
    }
}
if {$missing > 0} {
    error "congestion: $missing nets of the report are not in $def_file"
}
# groups of the window's own paths
set groups {}
dict for {key count} $pairs {
    lassign [split [string map {" to " \x00} $key] \x00] from to
    if {[string match "*g_bank macros*" $to]} {
        set group "into the banks (write data, address, enables)"
    } elseif {[regexp {g_bank} $from] && [regexp {_q\M} $to]} {
        set group "bank read data and selects to the row registers"
    } elseif {[string match "*segment_*" $to]} {
        set group "row registers to the segment aligner"
    } else {
        set group "other"
    }
    dict incr groups $group $count
}
puts "[dict size $nets] nets cross the box"
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts [format "%5d nets  %s" $count $group]
}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    puts [format "%5d nets  %s" $count $key]
}
foreach layer [lsort [dict keys $layers]] {
    puts [format "%-4s %8.1f um of their wire in the box" $layer [dict get $layers $layer]]
}

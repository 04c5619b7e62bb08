source [file dirname [info script]]/handoff_libraries.tcl
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set pvt [dict get {slow SS fast FF} $corner]
set model [expr {[info exists ::env(CHECK_MODEL)] ? $::env(CHECK_MODEL) : "$handoff/${top}_$pvt.lib"}]
set table $build/handoff_check_$pvt.txt
set tolerance 2.0

# constraints of the comparison
# The standalone functional constraints are taken with every port delay at 0 from the clock edge at the port, so
# that each slack is the period less the arc. The derates stay on both sides, because the model holds them in its
# checks but not in its delays, as a derate on cell delays expects. The macros' own derates name cells that lie
# inside the model, so the model side leaves them out.
set source [open $handoff/${top}_func.sdc]
set lines [split [read $source] "\n"]
close $source
set context $build/handoff_check_${side}_$pvt.sdc
set target [open $context w]
foreach line $lines {
    if {[regexp {^set_driving_cell } $line]} {
        continue
    }
    if {$side eq "model" && [regexp {^set_timing_derate .*get_lib_cells} $line]} {
        continue
    }
    if {[regsub {^(set_(input|output)_delay) \S+} $line {\1 0} line]} {
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    }
    puts $target $line
}
close $target

# the block, or the model inside a top of its own ports
if {$side eq "block"} {
    read_corner_libraries $corner
    read_final_layout $corner
} else {
    read_liberty $model
    set source [open $handoff/$top.v]
    set ports {}
    set declarations {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range$name;"
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $source
    set wrapper $build/handoff_check_top.v
    set target [open $wrapper w]
    puts $target "module ${top}_top ([join $ports {, }]);"
    puts $target [join $declarations "\n"]
    puts $target "  $top block ([join [lmap name $ports {string cat . $name ( $name )}] {, }]);"
    puts $target "endmodule"
    close $target
    read_verilog $wrapper
    link_design ${top}_top
}
read_sdc $context

# worst setup and hold slack of each port
proc port_slack {port analysis} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $analysis]
    } else {
        set paths [find_timing_paths -to $port -path_delay $analysis]
    }
    if {![llength $paths]} {
        return none
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}
set measured {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set measured [get_full_name $port] [list [port_slack $port max] [port_slack $port min]]
}

if {$side eq "block"} {
    set target [open $table w]
    dict for {name slacks} $measured {
        puts $target "$name $slacks"
    }
    close $target
    puts "block: $corner slacks of [dict size $measured] ports in $table"
    exit 0
}

# model against block
# The resets are bounded by set_max_delay -ignore_clock_latency, which a Liberty setup arc cannot hold, so the
# model times them optimistic by the clock latency and they are listed rather than compared.
set uncompared [regexp -all -inline {set_max_delay -ignore_clock_latency\\\s+-from \[get_ports \{([^\}]+)\}\]} \
    [join $lines "\n"]]
set uncompared [lmap {match name} $uncompared { set name }]
set source [open $table]
set reference {}
foreach line [split [string trim [read $source]] "\n"] {
    dict set reference [lindex $line 0] [lrange $line 1 2]
}
close $source
set compared 0
set worst {0.0 none}
set faults {}
foreach name [lsort -dictionary [dict keys $reference]] {
    if {$name in $uncompared} {
        puts "  $name not compared: [dict get $reference $name] in the block, [dict get $measured $name] in the model"
        continue
    }
    if {![dict exists $measured $name]} {
        lappend faults "$name missing from the model"
        continue
    }
    foreach analysis {setup hold} block [dict get $reference $name] from_model [dict get $measured $name] {
        if {$block eq "none" && $from_model eq "none"} {
            continue
        }
        if {$block eq "none" || $from_model eq "none"} {
            lappend faults "$name $analysis: block $block, model $from_model"
            continue
        }
        incr compared
        set difference [expr {abs($from_model - $block)}]
        if {$difference > [lindex $worst 0]} {
            set worst [list $difference "$name $analysis, block $block, model $from_model"]
        }
        if {$difference > $::tolerance} {
            lappend faults "$name $analysis: block $block, model $from_model"
        }
    }
}
foreach fault [lrange $faults 0 9] {
    puts "  $fault"
}
set passed [expr {![llength $faults] && $compared > 0}]
puts [format "liberty-%-6s %s  %d port slacks within %.1f ps of the block, worst %.2f ps (%s), %d off" $pvt \
    [expr {$passed ? "pass" : "FAIL"}] $compared $tolerance {*}$worst [llength $faults]]
if {!$passed} {
    exit 1
}

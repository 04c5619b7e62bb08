set stage_input $::env(BUILD_DIR)/6_final.odb
source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

set failures 0
proc verdict {name ok detail} {
    puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        incr ::failures
    }
}

# a miss listed in signoff/pending is reported and allowed
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(\S+)} $line -> key] && ![string match "#*" $key]} {
            lappend pending $key
        }
    }
    close $handle
}
proc listed {key} {
    foreach entry $::pending {
        if {[string match $entry $key]} {
            return 1
        }
    }
    return 0
}

# placement and macros
set legal [expr {![catch {check_placement} message]}]
verdict placement $legal [expr {$legal ? "legal" : $message}]
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances not placed"

# supplies
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
verdict supplies [expr {$floating == 0}] "$floating supply pins on no net"

# routing
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
verdict routed [expr {$unrouted == 0}] "$unrouted signal nets without wires"
# The last router run is that of the ECO stage where it routed.
set markers 0
set report $reports/route_drc.rpt
if {[file exists $reports/eco_drc.rpt]} {
    set report $reports/eco_drc.rpt
}
if {![file exists $report]} {
    verdict drc 0 "no router report $report"
} else {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $handle
    verdict drc [expr {$markers == 0 || [listed epazote_ibc:routing]}] "$markers router markers"
}

# threshold mix of the final cells
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict slvt [expr {$share <= 25.0}] "[format %.1f $share]% of $cells cells, at most 25%"

# constraints
check_setup -verbose -unconstrained_endpoints > $reports/check_setup.rpt
set handle [open $reports/check_setup.rpt]
set lines [split [read $handle] "\n"]
close $handle

# An endpoint bounded by a set_max_delay alone, such as a reset synchronizer's first stage, counts as constrained.
set loose {}
foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
        continue
    }
    report_checks -to [get_pins $pin] > $reports/check_endpoint.rpt
    set handle [open $reports/check_endpoint.rpt]
    set path [read $handle]
    close $handle
    if {![string match "*max_delay*" $path]} {
        lappend loose $pin
    }
}
verdict constrained [expr {![llength $loose]}] "[llength $loose] unconstrained endpoints [lrange $loose 0 4]"
set unmatched 0
# logs of the sessions that read the constraints, route and ECO stage or the functional ECO alone
set logs {route.log eco.log}
if {[info exists ::env(CHECK_LOGS)]} {
    set logs $::env(CHECK_LOGS)
}
foreach log $logs {
    set handle [open $::env(BUILD_DIR)/$log]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {STA-(0366|0567|1554)} $line] || [string match "*matches nothing*" $line]} {
            incr unmatched
        }
    }
    close $handle
}
verdict sdc-matches [expr {$unmatched == 0}] "$unmatched constraints that match nothing"

# slack at both corners on the extracted wires, or on the parasitics of CHECK_SPEF where a release times its layout
# on the open extractor's
if {[info exists ::env(CHECK_SPEF)]} {
    if {![file isfile $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
        error "check: $::env(CHECK_SPEF) is missing or empty"
    }
    read_spef $::env(CHECK_SPEF)
} else {
    extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
}
report_worst_slack -max > $reports/check_slack.rpt
report_worst_slack -min >> $reports/check_slack.rpt
set handle [open $reports/check_slack.rpt]
set text [read $handle]
close $handle
if {![regexp {worst slack max (-?[0-9.]+)} $text -> setup] || ![regexp {worst slack min (-?[0-9.]+)} $text -> hold]} {
    verdict slack 0 "no worst slack in the report"
    set setup -1e9
    set hold -1e9
}
verdict setup [expr {$setup >= 0 || [listed epazote_ibc:slack*]}] "worst setup slack [format %.1f $setup] ps"
verdict hold [expr {$hold >= 0 || [listed epazote_ibc:slack*]}] "worst hold slack [format %.1f $hold] ps"

puts "check: $failures failed"
if {$failures} {
    exit 1
}

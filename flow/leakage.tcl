set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set database $::env(LEAKAGE_DB)
set bound $::env(LEAKAGE_MAX_UW)
set census $::env(HOLD_CELLS_DIR)/hold_cells_cells.txt
set table_file $::env(BUILD_DIR)/leakage_cells.tsv

if {$bound ne "" && ![string is double -strict $bound]} {
    error "leakage: bound '$bound' is not a number of uW"
}
if {![file isfile $database] || [file size $database] == 0} {
    error "leakage: $database is missing or empty"
}

# libraries of the slow corner, 0.63 V and 100 C
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# The SRAM models have one corner only, 0.7 V and 25 C, so the macros are reported apart.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $database

# The kit's leakage tables depend on the pin states, which follow from the functional mode's clocks and the
# default activity of the inputs.
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold cells by their class in the census of the same layout, where there is one
set hold_class {}
if {[file isfile $census]} {
    set handle [open $census]
    foreach line [split [read $handle] \n] {
        if {$line ne ""} {
            dict set hold_class [lindex $line 0] "hold, [lindex $line 3]"
        }
    }
    close $handle
}

# nets at the ports, without the supplies
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set port_nets [$net getName] 1
    }
}

# Classes are taken in this order, so a hold cell at a port stays a hold cell.
set holds 0
set count {}
set sum {}
set unmodelled {}
set physical_cells 0
set table [open $table_file w]
puts $table [join {instance master vt class area_um2 leakage_ss_w} \t]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set vt -
    regexp {_ASAP7_75t_(L|SL)$} $master_name -> vt

    set on_port 0
    set clock_output 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[dict exists $port_nets [$net getName]]} {
            set on_port 1
        }
        if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            set clock_output 1
        }
    }

    if {[$master isBlock]} {
        set class macros
    } elseif {[regexp {^hold\d+$} $name]} {
        incr holds
        set class "hold cells"
        if {[dict size $hold_class]} {
            if {![dict exists $hold_class $name]} {
                error "leakage: $name is not in the hold-cell census $census"
            }
            set class [dict get $hold_class $name]
        }
    } elseif {[string match ICG* $master_name]} {
        set class "clock gates"
    } elseif {[$master isSequential]} {
        set class flops
    } elseif {$clock_output} {
        set class "clock tree"
    } elseif {[regexp {^(input|output)\d+$} $name]
            || ($on_port && [regexp {^(BUF|INV)} $master_name] && [string first . $name] < 0)} {
        # Port buffers of the flow, and repair buffers that the layout tool placed on a port net since.
        set class "port buffers"
    } elseif {[regexp {^(DECAP|FILLER|TAPCELL)} $master_name]} {
        set class "decap, tap and fill"
    } else {
        set class "other logic"
    }

    # The kit has no Liberty model of its decap, tap and fill cells. Any other cell without one stops the run.
    set cell [sta::db_inst_to_sta $inst]
    if {[$cell liberty_cell] eq "NULL"} {
        if {$class ne "decap, tap and fill"} {
            lappend unmodelled $name
        }
        incr physical_cells
        set leakage 0.0
    } else {
        set leakage [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]
    }

    puts $table [join [list [string map {\\ {}} $name] $master_name [dict get {- - L LVT SL SLVT} $vt] \
        $class [format %.6f $area] $leakage] \t]
    if {$class ne "macros" && $vt eq "-"} {
        lappend unmodelled $name
    }
    dict incr count $class
    dict set sum $class $vt [expr {[dict exists $sum $class $vt] ? [dict get $sum $class $vt] + $leakage : $leakage}]
}
close $table

if {[llength $unmodelled]} {
    error "leakage: [llength $unmodelled] standard cells without a model or threshold voltage, first\
        [lrange $unmodelled 0 4]"
}
if {$holds && [dict size $hold_class] && [dict size $hold_class] != $holds} {
    error "leakage: the hold-cell census $census lists [dict size $hold_class] cells, the database $holds"
}
if {$holds && ![dict size $hold_class]} {
    puts "leakage note: no hold-cell census in $census, so the hold cells form one class"
}

# report in uW, standard cells by class and threshold voltage
set vts {L SL}
set total 0.0
set by_vt {L 0.0 SL 0.0}
puts [format "leakage %-32s %7s %10s %10s %10s" class cells "LVT uW" "SLVT uW" "total uW"]
foreach class [lsort [dict keys $count]] {
    if {$class eq "macros"} continue
    set row 0.0
    set columns {}
    foreach vt $vts {
        set value [expr {[dict exists $sum $class $vt] ? [dict get $sum $class $vt] * 1e6 : 0.0}]
        lappend columns [format %10.2f $value]
        dict set by_vt $vt [expr {[dict get $by_vt $vt] + $value}]
        set row [expr {$row + $value}]
    }
    set total [expr {$total + $row}]
    puts [format "leakage %-32s %7d %s %10.2f" $class [dict get $count $class] [join $columns " "] $row]
}
set macros [expr {[dict exists $sum macros -] ? [dict get $sum macros -] * 1e6 : 0.0}]
set macro_count [expr {[dict exists $count macros] ? [dict get $count macros] : 0}]
set physical 0.0
if {[dict exists $sum "decap, tap and fill"]} {
    set physical [expr {[tcl::mathop::+ 0.0 {*}[dict values [dict get $sum "decap, tap and fill"]]] * 1e6}]
}
set without [expr {$total - $physical}]
puts [format "leakage standard cells: %.2f uW, LVT %.2f uW, SLVT %.2f uW (%.1f%%)" $total [dict get $by_vt L] \
    [dict get $by_vt SL] [expr {100.0 * [dict get $by_vt SL] / $total}]]
puts [format "leakage without decap, tap and fill cells: %.2f uW, %d of them without a model in the kit" $without \
    $physical_cells]
puts [format "leakage macros apart: %.2f uW in %d macros at their own models' 0.7 V and 25 C" $macros $macro_count]

if {$bound eq ""} {
    puts [format "leakage: pass %.2f uW at SS 100 C, bound none" $total]
    exit 0
}
if {$total > $bound} {
    puts [format "leakage: FAIL %.2f uW at SS 100 C, bound %s" $total $bound]
    exit 1
}
puts [format "leakage: pass %.2f uW at SS 100 C, bound %s" $total $bound]

source [file dirname [info script]]/../flow/setup.tcl

# area to place, with every flop counted at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline of the second chip's slot, the wide die turned by a quarter
# The margin is a common multiple of the row height and the M4 pitch, so that rows and tracks line up.
set die_width 186.30
set die_height 298.08
set width 181.98
set height 293.76
set margin 2.16
set row_height 0.27
set site_width 0.054
set rows [expr {round($height / $row_height)}]
set sites [expr {round($width / $site_width)}]
if {abs($width + 2 * $margin - $die_width) > 1e-6 || abs($height + 2 * $margin - $die_height) > 1e-6
        || abs($rows * $row_height - $height) > 1e-6 || abs($sites * $site_width - $width) > 1e-6} {
    error "floorplan: core $width x $height um does not fill die $die_width x $die_height um on the row and site grid"
}

# starting utilization, and the core that 63% at 1:1.6 would give
set utilization [expr {100 * ($cell_area + $macro_area) / $width / $height}]
set derived_area [expr {($cell_area + $macro_area) / 0.63}]
set derived_width [expr {(-1.2 * $margin + sqrt(1.44 * $margin * $margin + 6.4 * $derived_area)) / 3.2}]
set derived_height [expr {1.6 * ($derived_width + 2 * $margin) - 2 * $margin}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
      core [format %.3f $width] x [format %.3f $height] um, [format %.2f $utilization]% before the spare cells"
puts "floorplan: 63% at 1:1.6 would give a core of [format %.2f $derived_width] x [format %.2f $derived_height] um"

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# The macros' pins lie on M4, so each macro moves up just enough to put their centres on the M4 tracks.
proc on_track {inst y} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [[lindex [$mterm getMPins] 0] getBBox]
            set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
            break
        }
    }
    set steps [expr {ceil(($y + $centre - 0.012) / 0.048 - 1e-6)}]
    set track [expr {0.012 + 0.048 * $steps}]
    expr {round(($track - $centre) * 1000) / 1000.0}
}

# window banks
# Bank N holds word parity N/8 and row N%8: even words in the north row and odd words in the south row. Each row
# spans the core as four pairs, a bank in MY and one in R0 whose pins face one channel. Back-to-back pairs abut.
# Only R0 and MY keep the clock, enable and address pins at the channel's north mouth, where the bank's registers
# can sit, since the channels are too narrow for a tapped row.
set bank_width 16.72
set bank_height 84.0
set halo 2.0
set band 24.3
set channel [expr {($width - 8 * $bank_width) / 4}]
if {$channel < 2 * 0.048} {
    error "floorplan: core width [format %.2f $width] um leaves [format %.3f $channel] um channels"
}
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {g_bank\W*(\d+)} [$inst getName] -> number]} {
        error "floorplan: no bank number in [$inst getName]"
    }
    set slot [expr {$number % 8}]
    set pair [expr {$slot / 2}]
    set x [expr {$core_lx + $pair * (2 * $bank_width + $channel)}]
    if {$slot % 2} {
        set x [expr {$x + $bank_width + $channel}]
    }
    set x [expr {round($x * 1000) / 1000.0}]
    set orient [expr {$slot % 2 ? "R0" : "MY"}]
    if {$number < 8} {
        set y [on_track $inst [expr {$core_ly + $bank_height + $band}]]
    } else {
        set y [on_track $inst $core_ly]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr banks
}
if {$banks != 16} {
    error "floorplan: found $banks window banks"
}
set band_ly [expr {$core_ly + $bank_height}]
set band_uy [expr {$band_ly + $band}]
set logic_ly [expr {$band_uy + $bank_height}]

# source buffer, at the north edge under the source link pins
set source_width 8.36
set source_height 28.0
set source_x [expr {$core_lx + 0.70 * $width - $source_width / 2}]
set source_x [expr {$site_width * round($source_x / $site_width)}]
set sources 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set y [expr {$core_uy - $source_height}]
    set y [expr {[on_track $inst [expr {$y - 0.048}]]}]
    place_macro -macro_name [$inst getName] -location [list $source_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr sources
}
if {$sources != 1} {
    error "floorplan: found $sources source buffers"
}

# rows and taps
# Rows start 2 um from a macro. A row piece under 14 um would get no tap, so none is kept.
# The core straps stop at the macros' grid, 2 um beyond each bank, so the first row above the north bank row would
# start 2.09 um above it with a rail that no strap reaches. The rows keep 2.3 um from a macro in y.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y 2.3 -row_min_width 14

# pins
source [file dirname [info script]]/pins.tcl

# power grid
source [file dirname [info script]]/power.tcl

# scan flops
source [file dirname [info script]]/../flow/scan_swap.tcl

report_design_area
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def

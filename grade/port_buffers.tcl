# Each input port's buffer becomes the smallest hold-buffer cell that meets the hold target through it and keeps the
# setup target, or the one that comes nearest. Clock, reset and constant ports keep theirs.
proc size_port_buffers {hold_target setup_target} {
    set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set counts {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode)$} [$bterm getName]]} continue
        set buffer ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} continue
        set name [$buffer getName]
        set pin [get_pins $name/Y]
        set chosen [[$buffer getMaster] getName]
        set best_hold [get_property $pin slack_min]
        if {$best_hold >= $hold_target} continue
        foreach cell $cells {
            if {$cell eq $chosen} continue
            replace_cell $name $cell
            set hold [get_property $pin slack_min]
            set setup [get_property $pin slack_max]
            if {$setup < $setup_target} break
            if {$hold > $best_hold} {
                set chosen $cell
                set best_hold $hold
            }
            if {$hold >= $hold_target} break
        }
        replace_cell $name $chosen
        dict incr counts $chosen
    }
    return [lsort -stride 2 -index 0 $counts]
}

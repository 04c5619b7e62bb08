set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set top epazote_ibc
set build $::env(BUILD_DIR)
set handoff $build/handoff
file mkdir $handoff

# Reads the cell and macro views of each corner given, under the corner's name when there are two.
proc read_corner_libraries {corners} {
    set named [expr {[llength $corners] > 1}]
    if {$named} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set pvt [dict get {slow SS fast FF} $corner]
        set option [expr {$named ? [list -corner $corner] : {}}]
        foreach vt {LVT SLVT} {
            read_liberty {*}$option $::lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
            read_liberty {*}$option $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
            read_liberty {*}$option $::lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
            read_liberty {*}$option $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
            read_liberty {*}$option $::lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
        }
        read_liberty {*}$option $::lib_dir/fakeram_256x128.lib
        read_liberty {*}$option $::lib_dir/fakeregfile_64x64.lib
    }
}

# Reads the final layout with the hand-off SPEF of each corner.
proc read_final_layout {corners} {
    read_db $::build/6_final.odb
    foreach corner $corners {
        set pvt [dict get {slow SS fast FF} $corner]
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$option $::handoff/${::top}_$pvt.spef
    }
    if {[info exists ::env(HANDOFF_TIMING)]} {
        source $::env(HANDOFF_TIMING)
    }
}

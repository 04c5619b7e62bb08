set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(CHECK_CORNER)
set pvt [dict get {slow SS fast FF} $corner]

# libraries of this corner alone
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(BUILD_DIR)/6_final.odb

# functional mode, propagated clocks on the extracted tree
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the extracted wires, or the parasitics of CHECK_SPEF where a release times its layout on the open extractor's
if {[info exists ::env(CHECK_SPEF)]} {
    if {![file isfile $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0} {
        error "check: $::env(CHECK_SPEF) is missing or empty"
    }
    read_spef $::env(CHECK_SPEF)
} else {
    extract_parasitics {*}$::env(EXTRACT_OPTIONS) -ext_model_file $platform/rcx_patterns.rules
}
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

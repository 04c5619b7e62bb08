set stage_input $::env(BUILD_DIR)/5_route.odb
source [file dirname [info script]]/setup.tcl

# The SRAM views have no layout, so the macros stay empty cells.
write_gds -tech $platform/KLayout/asap7.lyt \
    -cells [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds] \
    -allow_empty {^(fakeram_256x128|fakeregfile_64x64)$} \
    $build/6_final.gds
write_verilog $build/6_final.v

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# The congestion view marks the gcells that the route stage's global route left over the adjusted capacity.
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "floorplan"}]
if {$view ni {floorplan routed congestion eco}} {
    error "picture: no view named $view"
}
if {$view eq "congestion"} {
    set markers $::env(PICTURE_MARKERS)
    if {![file isfile $markers] || [file size $markers] == 0} {
        error "picture: $markers is missing or empty"
    }
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "over capacity" $markers]
    if {[$category getMarkerCount] == 0} {
        error "picture: no marker read from $markers"
    }
    puts "picture: [$category getMarkerCount] gcells over the adjusted capacity"
}

# the picture is drawn by the viewer, which runs a script of its own
gui::show "source [file dirname [info script]]/picture_draw.tcl" false

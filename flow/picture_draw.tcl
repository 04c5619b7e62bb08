# supply nets and fill hidden in every view
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# floorplan: macros filled, cells and pins, no wires
if {$view eq "floorplan"} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] isBlock]} {
            gui::highlight_inst [$instance getName] 3
        }
    }
}

# eco: the floorplan view with the cells that the functional ECO added
if {$view eq "eco"} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    set added 0
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] isBlock]} {
            gui::highlight_inst [$instance getName] 3
        } elseif {[string match eco_* [$instance getName]]} {
            gui::highlight_inst [$instance getName] 0
            incr added
        }
    }
    if {$added == 0} {
        error "picture: no cell added by the functional ECO"
    }
    puts "picture: $added cells added by the functional ECO"
}

# congestion: demand estimated from the placement, under the route stage's gcells over capacity
if {$view eq "congestion"} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    gui::select_marker_category "over capacity"
}

# Standard cells are smaller than a pixel at the final size and the viewer skips them, so the layout is drawn
# finer and then scaled down. The heat map is drawn at the final size, where its legend stays legible.
set full [file rootname $::env(PICTURE_PNG)]_full.png
save_image -resolution [expr {$view eq "congestion" ? 0.47 : 0.15}] $full
exec convert $full -resize {640x>} +dither -colors 256 -strip $::env(PICTURE_PNG)
file delete $full

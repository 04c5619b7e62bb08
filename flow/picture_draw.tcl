# supply nets hidden, so that cells and signal wires show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.5 $::env(PICTURE_PNG)

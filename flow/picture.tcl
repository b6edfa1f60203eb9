foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Layers/met4" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)

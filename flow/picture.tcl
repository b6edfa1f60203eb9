foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Regions" visible true

# wires of a routed design, without the metal fill
if {[info exists ::env(PICTURE_LAYERS)]} {
    foreach layer $::env(PICTURE_LAYERS) {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Blockages/*" visible false
}

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
              [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
exit

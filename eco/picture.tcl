foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# the ECO's cells highlighted, and the area round them
set block [ord::get_db_block]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
set count 0
foreach inst [$block getInsts] {
    if {![string match $::env(PICTURE_CELLS) [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    incr count
}
if {$count == 0} {
    error "no cell matches $::env(PICTURE_CELLS)"
}
select -type Inst -name $::env(PICTURE_CELLS) -highlight 0

# the nets that the ECO added, drawn alone
select -type Net -name $::env(PICTURE_CELLS) -highlight 1

set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [list [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
              [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
exit

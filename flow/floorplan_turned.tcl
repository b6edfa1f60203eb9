source [file join [file dirname [info script]] outline_turned.tcl]

set outline [turned_outline]
foreach macro [dict get $outline macros] {
    lassign $macro unit x y orient
    place_at [macro_of_unit $unit] $x $y $orient
}
set top_edge [dict get $outline top_edge]

# Only the back gaps and the control gaps of the north band are narrow
# enough to be blocked outside their fences: the gaps of the south band
# hold logic and pins.
set control_strip 40.0

# Fences along an edge that faces open logic need only hold the macro's
# own cells (about 2,400 um2), so four rows serve. At the first
# arrangement's 30 um the nine fences kept 200,000 um2 from the logic, and
# placement ended at 86% with no room left for repair buffers.
# Along an upright edge each row of the fence is only as long as the fence
# is deep, and at four rows' depth the widest scan registers found no place
# beside a tap, so those fences are 20 um deep.
set strip_depth [expr {4 * $row_height}]
set side_strip_depth 20.0

# The rows under the south band hold tie cells and the state memory's
# port 1 drivers, reached along the band, so no mouth is blocked beside it.
set core_edge_mouths 0

set gaps [lmap gap [dict get $outline gaps] {format "%.2f-%.2f" {*}$gap}]
utl::info FLW 970 "turned arrangement: south band [format %.2f [dict get $outline south_y]] to\
    [format %.2f [dict get $outline south_top]] um, north band top edge [format %.2f $top_edge] um,\
    gaps $gaps um, control gaps [format %.2f [dict get $outline control_gap]] um"

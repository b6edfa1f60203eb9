tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5 -halo_width_y 5

# The channel mouths hold no cells, so they need no taps, and a fixed cell
# under a placement blockage fails the placement check. The taps on either
# side still lie within 14 um along every well.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
utl::info FLW 919 "$removed taps removed from the channel mouths"

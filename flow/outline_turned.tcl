# Geometry of the turned arrangement, shared by the pin placement and the
# macro placement. A band of five turned 512x32 macros stands on the south
# edge and a band of three unturned 512x32 macros and the ring hangs from
# the north edge. The logic takes the strip between the bands and three
# gaps in the south band, each faced by two data edges and holding one
# cluster of the pin row.

proc turned_outline {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set lx [expr {[$core xMin] / double($dbu)}]
    set ly [expr {[$core yMin] / double($dbu)}]
    set ux [expr {[$core xMax] / double($dbu)}]
    set uy [expr {[$core yMax] / double($dbu)}]
    set row [lindex [$block getRows] 0]
    set site [expr {[$row getSpacing] / double($dbu)}]
    set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

    set mat [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
    set ring [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
    set mat_width [expr {[$mat getWidth] / double($dbu)}]
    set mat_height [expr {[$mat getHeight] / double($dbu)}]
    set ring_width [expr {[$ring getWidth] / double($dbu)}]
    set ring_height [expr {[$ring getHeight] / double($dbu)}]

    set halo 5.0
    set tie_gap [expr {$halo + 2 * $row_height}]
    set back_gap 22.0

    # south band: data edges face the gaps, control edges face the strip
    # The band's lower edge puts the outer (ground) ring side of each
    # turned macro under a met5 ground strap of the core grid, with its
    # power side 1.66 um above that strap, so that a met5 strap laid over
    # the power side keeps its spacing from the core straps.
    set south_y [expr {$ly + 11.44}]
    set gap_widths {175.0 140.0}
    set x [expr {$lx + $tie_gap}]
    set macros {}
    set gaps {}
    foreach unit {u_mat0 u_state_ram u_mat1 u_mat3 u_mat4} orient {MYR90 R270 R270 MYR90 R270} \
        after [list [lindex $gap_widths 0] [lindex $gap_widths 1] $back_gap rest 0] {
        set x [expr {$lx + round(($x - $lx) / $site) * $site}]
        lappend macros [list $unit $x $south_y $orient]
        set x [expr {$x + $mat_height}]
        if {$after eq "rest"} {
            set last [expr {$ux - $tie_gap - $mat_height}]
            set last [expr {$lx + floor(($last - $lx) / $site + 1e-6) * $site}]
            lappend gaps [list $x $last]
            set x $last
        } elseif {$after > $back_gap} {
            lappend gaps [list $x [expr {$x + $after}]]
            set x [expr {$x + $after}]
        } else {
            set x [expr {$x + $after}]
        }
    }

    # north band: top edges 1.15 um above a multiple of 6.9 um, as in the
    # first arrangement, with tie rows above
    set top_limit [expr {$uy - $tie_gap}]
    set top_edge [expr {floor(($top_limit - 1.15) / 6.9) * 6.9 + 1.15}]
    set free [expr {$ux - $lx - 3 * $mat_width - $ring_width - 2 * $tie_gap - $back_gap}]
    set control_gap [expr {$free / 2.0}]
    set x [expr {$lx + $tie_gap}]
    foreach unit {u_mat2 u_noise_ram u_ring_ram u_mat5} orient {MY R0 MY R0} \
        after [list $control_gap $back_gap $control_gap 0] {
        set x [expr {$lx + round(($x - $lx) / $site) * $site}]
        set width [expr {$unit eq "u_ring_ram" ? $ring_width : $mat_width}]
        set height [expr {$unit eq "u_ring_ram" ? $ring_height : $mat_height}]
        lappend macros [list $unit $x [expr {$top_edge - $height}] $orient]
        set x [expr {$x + $width + $after}]
    }

    return [dict create macros $macros gaps $gaps top_edge $top_edge south_y $south_y \
        south_top [expr {$south_y + $mat_width}] control_gap $control_gap halo $halo]
}

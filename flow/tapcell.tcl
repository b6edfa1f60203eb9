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

# Every stretch of a row between hard blockages and macros needs a tap of its
# own: its n-well is cut off from its neighbours', so a stretch without one
# is an untied well (an open VPWR in layout versus schematic) and its cells
# lie over 15 um from a tap. The checkerboard above leaves such stretches in
# the narrow fence strips of the channels, where its taps fall under the
# blockages. Each stretch gets taps until no site in it lies further from
# one than the checkerboard allows along a row (14 um).
proc tap_stretches {block} {
    set dbu [$block getDbUnitsPerMicron]
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard [$blockage getBBox]
        }
    }
    set stretches {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set cuts {}
        foreach area $hard {
            if {[$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
                lappend cuts [list [$area xMin] [$area xMax]]
            }
        }
        set low [$box xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_low cut_high
            if {$cut_low > $low} {
                lappend stretches [list $row $low [expr {min($cut_low, [$box xMax])}]]
            }
            set low [expr {max($low, $cut_high)}]
        }
        if {$low < [$box xMax]} {
            lappend stretches [list $row $low [$box xMax]]
        }
    }
    return $stretches
}

proc fill_taps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
    set width [$master getWidth]
    set reach [expr {round(14.0 * $dbu)}]
    set taps [dict create]
    set status FIRM
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
            set status [$inst getPlacementStatus]
        }
    }
    set added 0
    set narrow 0
    foreach stretch [tap_stretches $block] {
        lassign $stretch row low high
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set y [[$row getBBox] yMin]
        # first and last whole site of the stretch
        set first [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
        set last [expr {$origin + int(floor(double($high - $origin) / $site)) * $site - $width}]
        if {$last < $first} {
            incr narrow
            continue
        }
        set centres {}
        if {[dict exists $taps $y]} {
            foreach centre [dict get $taps $y] {
                if {$centre >= $low && $centre <= $high} {
                    lappend centres $centre
                }
            }
        }
        set uncovered $first
        while {$uncovered <= $high} {
            set covering {}
            foreach centre $centres {
                if {abs($centre - $uncovered) <= $reach} {
                    lappend covering $centre
                }
            }
            if {[llength $covering] > 0} {
                set uncovered [expr {[lindex [lsort -integer $covering] end] + $reach + 1}]
                continue
            }
            set x [expr {min($uncovered + $reach - $width / 2, $last)}]
            set x [expr {$origin + int(floor(double($x - $origin) / $site)) * $site}]
            set x [expr {max($x, $first)}]
            set name "TAP_STRETCH_$added"
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus $status
            set centre [expr {$x + $width / 2}]
            lappend centres $centre
            dict lappend taps $y $centre
            incr added
            set uncovered [expr {$centre + $reach + 1}]
        }
    }
    utl::info FLW 920 "$added taps added to row stretches without one; $narrow stretches too narrow for a tap"
}
fill_taps

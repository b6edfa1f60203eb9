# The channel mouths and the free rows of the gaps hold no cells, so the rows
# under the hard blockages are taken out. Left in, they got no tap, and every
# one counted as a row far from a tap. One row is kept whole at each edge of
# the core that only blocked rows reach, because the rows set the core area
# that the power grid and the floorplan check read.
proc cut_blocked_rows {block} {
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend hard [$blockage getBBox]
        }
    }
    set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]

    # rows that hold the core's edges
    set rows [$block getRows]
    set boxes [lmap row $rows {$row getBBox}]
    set edges [dict create \
        west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
        south [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
        north [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    set kept [dict create]

    set removed 0
    set added 0
    foreach row $rows {
        set box [$row getBBox]
        set cuts {}
        foreach area $hard {
            if {[$area yMin] < [$box yMax] && [$box yMin] < [$area yMax] &&
                [$area xMin] < [$box xMax] && [$box xMin] < [$area xMax]} {
                lappend cuts [list [$area xMin] [$area xMax]]
            }
        }
        if {[llength $cuts] == 0} {
            continue
        }

        # stretches between the blockages, on whole sites
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] origin y
        set count [$row getSiteCount]
        set stretches {}
        set low 0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_low cut_high
            set high [expr {min($count, int(floor(double($cut_low - $origin) / $spacing)))}]
            if {$high > $low} {
                lappend stretches [list $low $high]
            }
            set low [expr {max($low, int(ceil(double($cut_high - $origin) / $spacing)))}]
        }
        if {$low < $count} {
            lappend stretches [list $low $count]
        }

        # an edge that only this row would still reach keeps the row
        set reach [dict create west 0 south 0 east 0 north 0]
        if {[llength $stretches] > 0} {
            set first [expr {$origin + [lindex $stretches 0 0] * $spacing}]
            set last [expr {$origin + [lindex $stretches end 1] * $spacing}]
            set reach [dict create west [expr {$first == [$box xMin]}] south 1 \
                east [expr {$last == [$box xMax]}] north 1]
        }
        set keep 0
        foreach {edge value} [list west [$box xMin] south [$box yMin] east [$box xMax] north [$box yMax]] {
            if {$value == [dict get $edges $edge] && ![dict get $reach $edge] && ![dict exists $kept $edge]} {
                set keep 1
            }
        }
        if {$keep} {
            foreach {edge value} [list west [$box xMin] south [$box yMin] east [$box xMax] north [$box yMax]] {
                if {$value == [dict get $edges $edge]} {
                    dict set kept $edge $name
                }
            }
            continue
        }

        odb::dbRow_destroy $row
        incr removed
        set part 0
        foreach stretch $stretches {
            lassign $stretch first last
            if {($last - $first) * $spacing < $tap_width} {
                continue
            }
            odb::dbRow_create $block "${name}_$part" $site [expr {$origin + $first * $spacing}] $y \
                $orient HORIZONTAL [expr {$last - $first}] $spacing
            incr part
            incr added
        }
    }
    utl::info FLW 919 "$removed rows cut at hard blockages into $added rows; kept whole for the core edges: [dict values $kept]"
}

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5 -halo_width_y 5
cut_blocked_rows [ord::get_db_block]

# A fixed cell under a placement blockage fails the placement check, so the
# taps of the rows taken out, and those of the rows kept at the core edges,
# are removed where blocked.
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
utl::info FLW 925 "$removed taps removed from under hard blockages"

# Every stretch of a row between hard blockages and macros needs a tap of its
# own: its n-well is cut off from its neighbours', so a stretch without one
# is an untied well (an open VPWR in layout versus schematic) and its cells
# lie over 15 um from a tap. The checkerboard above leaves such stretches in
# the narrow fence strips of the channels. Each stretch gets taps until no
# site in it lies further from one than the checkerboard allows along a row
# (14 um).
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

# configuration registers by the pin row
#
# An inclusive region of 200 um by 100 um over the middle of the AHB pins,
# its top 40 um south of the die's middle, steers global placement. The
# placer keeps every other cell out of such a region as well, so it is kept
# small, and it is taken out again after global placement. Over the whole
# span of the AHB pins and 500 um high it pushed the logic out and global
# routing overflowed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[string match ahb_* [$bterm getName]]} {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
if {[llength $pins] == 0} {
    utl::error FLW 960 "no AHB pins placed before the configuration region"
}
set middle [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2}]
set top [expr {([$die yMin] + [$die yMax]) / 2 - round(40 * $dbu)}]
set region [odb::dbRegion_create $block region_cfg_regs]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - round(100 * $dbu)}] [expr {$top - round(100 * $dbu)}] \
    [expr {$middle + round(100 * $dbu)}] $top
set group [odb::dbGroup_create $region region_cfg_regs]
set count 0
foreach inst [$block getInsts] {
    if {[string match u_cfg_regs/* [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} {
    utl::error FLW 961 "no u_cfg_regs cells for the configuration region"
}
utl::info FLW 962 "region_cfg_regs: $count cells around x [expr {$middle / $dbu}] um, up to y [expr {$top / $dbu}] um"

# probe FIFO under the frame ring
#
# An inclusive region of 240 um by 150 um under the west half of the ring,
# 55 um below it (halo and capture strip), steers global placement of the
# probe FIFO, and is taken out with the configuration region. Without it the
# FIFO went to the south-east corner by the probe pins, 700 um from the ring
# and the memory host, and the path from its count through the memory host
# to the noise memory's select missed setup by 1.69 ns after routing.
set ring [$block findInst u_ring_ram/u_macro]
if {$ring eq "NULL"} {
    utl::error FLW 980 "no frame ring macro for the probe FIFO region"
}
set ring_box [$ring getBBox]
set fifo_top [expr {[$ring_box yMin] - round(55 * $dbu)}]
set region [odb::dbRegion_create $block region_probe_fifo]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$ring_box xMin] - round(10 * $dbu)}] [expr {$fifo_top - round(150 * $dbu)}] \
    [expr {[$ring_box xMin] + round(230 * $dbu)}] $fifo_top
set group [odb::dbGroup_create $region region_probe_fifo]
set count 0
foreach inst [$block getInsts] {
    if {[string match u_probe_in/u_fifo/* [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} {
    utl::error FLW 981 "no probe FIFO cells for its region"
}
utl::info FLW 982 "region_probe_fifo: $count cells, top at y [expr {$fifo_top / $dbu}] um"

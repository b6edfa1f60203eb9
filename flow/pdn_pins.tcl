# feed points: a pin at each end of every met5 strap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set feed_length [expr {round(2.0 * $dbu)}]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set feeds 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
                continue
            }
            foreach x1 [list [$die xMin] [expr {[$die xMax] - $feed_length}]] {
                set pin [odb::dbBPin_create $bterm]
                $pin setPlacementStatus FIRM
                odb::dbBox_create $pin [$wire getTechLayer] $x1 [$wire yMin] [expr {$x1 + $feed_length}] [$wire yMax]
                incr feeds
            }
        }
    }
    utl::info FLW 920 "$net_name: $feeds feed pins on met5"
}

# A row level without any row breaks the detailed placer's row index: with
# eight levels emptied by the cut of the rows under hard blockages, five tie
# cells two rows below one such gap failed the region placement check of
# sign-off, though they lay in their fences (signoff-6). The power grid
# takes out rows that no strap reaches, so after it each empty level gets
# back a row of one site at the core's west edge, where the macros and
# blockages leave no cell room.
proc fill_row_levels {} {
    set block [ord::get_db_block]
    set rows [$block getRows]
    set first [lindex $rows 0]
    set site [$first getSite]
    set height [$site getHeight]
    set x [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
    set levels [dict create]
    foreach row $rows {
        dict set levels [[$row getBBox] yMin] [$row getOrient]
    }
    set ys [lsort -integer [dict keys $levels]]
    set low [lindex $ys 0]
    set reference [dict get $levels $low]
    set other [expr {$reference eq "R0" ? "MX" : "R0"}]
    set added 0
    for {set y $low} {$y <= [lindex $ys end]} {incr y $height} {
        if {[dict exists $levels $y]} {
            continue
        }
        set orient [expr {(($y - $low) / $height) % 2 ? $other : $reference}]
        odb::dbRow_create $block "ROW_level_$added" $site $x $y $orient HORIZONTAL 1 [$site getWidth]
        incr added
    }
    utl::info FLW 948 "$added empty row levels given a row of one site"
}
fill_row_levels

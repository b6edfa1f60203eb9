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

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_OUT)/ekf_tracker_$::env(VIEW_MODE).sdc

# the abstract, once
if {$::env(VIEW_MODE) eq "func"} {
    # Each supply pin takes its whole met5 strap in place of the 2 um feeds at
    # the strap's ends. The database is not written back.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set straps {}
    foreach net_name {VPWR VGND} {
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                    continue
                }
                if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} {
                    continue
                }
                set pin [odb::dbBPin_create $bterm]
                $pin setPlacementStatus FIRM
                odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                lappend straps [expr {[$wire yMin] / $dbu}] [expr {[$wire yMax] / $dbu}]
            }
        }
    }
    set lef $::env(VIEW_OUT)/ekf_tracker.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Metal fill lies between the straps, so met5 is blocked there, in bands
    # that meet the strap pins without covering them.
    set width [expr {[$die xMax] / $dbu}]
    set height [expr {[$die yMax] / $dbu}]
    set bands ""
    set bottom 0
    foreach {low high} [lsort -real -stride 2 $straps] {
        append bands [format "     RECT  0 %g %g %g ;\n" $bottom $width $low]
        set bottom $high
    }
    append bands [format "     RECT  0 %g %g %g ;\n" $bottom $width $height]
    set channel [open $lef r]
    set text [read $channel]
    close $channel
    set whole [format "    LAYER met5 ;\n     RECT  0 0 %g %g ;\n" $width $height]
    if {[string first $whole $text] < 0} {
        error "no met5 obstruction over the whole block in $lef"
    }
    set text [string map [list $whole "    LAYER met5 ;\n$bands"] $text]
    set channel [open $lef w]
    puts -nonewline $channel $text
    close $channel
}

# Buffer trees for the scan enable: placement procedures shared by the
# stitching after global placement (leaves and trunks) and the upper levels
# added after the clock tree.

proc location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc new_buffer {cell name input output x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc cluster {pins tile size} {
    # pins by square tiles, each tile cut into runs of at most size pins
    set tiles [dict create]
    foreach pin $pins {
        lassign [location [$pin getInst]] x y
        dict lappend tiles "[expr {int($x / $tile)}],[expr {int($y / $tile)}]" [list $x $y $pin]
    }
    set groups {}
    dict for {key members} $tiles {
        set members [lsort -real -index 0 $members]
        for {set start 0} {$start < [llength $members]} {incr start $size} {
            lappend groups [lrange $members $start [expr {$start + $size - 1}]]
        }
    }
    return $groups
}

proc buffer_groups {net groups cell prefix} {
    # one buffer at the centre of each group, driving that group's pins
    set block [ord::get_db_block]
    set buffers {}
    set count 0
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $group {
            lassign $member x y pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set output [odb::dbNet_create $block "${prefix}_net_$count"]
        foreach member $group {
            set pin [lindex $member 2]
            $pin disconnect
            $pin connect $output
        }
        lappend buffers [new_buffer $cell "${prefix}_$count" $net $output \
            [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        incr count
    }
    return $buffers
}

# Upper levels of the scan enable tree, added after the clock tree so that
# placement sees the same tree as before. The root's net reached all 22
# trunks across the die and its slew was 1.6 ns at ss against 0.75
# (signoff-3, signoff-4). Mids on 1000 um tiles and tops on 2000 um tiles
# keep each net's Steiner length near 1.5 mm. Building the levels before
# placement moved the placement enough to lose 1.5 ns of setup (run
# full-route-7).
proc scan_enable_upper_levels {} {
    set block [ord::get_db_block]
    set root_net [$block findNet scan_en_root_net]
    if {$root_net eq "NULL"} {
        utl::error FLW 944 "no scan enable root net"
    }
    if {[$block findInst scan_en_top_0] ne "NULL"} {
        return
    }
    # the tree is kept from repair; it is opened here only to be extended
    set pins {}
    set kept [list $root_net]
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
            lappend kept [$iterm getInst]
        }
    }
    foreach object $kept {
        $object setDoNotTouch 0
    }
    set counts {}
    foreach {tile cell prefix} {1000.0 sky130_fd_sc_hd__buf_16 scan_en_mid
                                2000.0 sky130_fd_sc_hd__buf_16 scan_en_top} {
        set buffers [buffer_groups $root_net [cluster $pins $tile 16] $cell $prefix]
        lappend counts [llength $buffers]
        set pins {}
        foreach buffer $buffers {
            lappend pins [$buffer findITerm A]
        }
    }
    foreach object $kept {
        $object setDoNotTouch 1
    }
    set_dont_touch [get_cells {scan_en_top_* scan_en_mid_*}]
    set_dont_touch [get_nets {scan_en_top_net_* scan_en_mid_net_*}]
    utl::info FLW 945 "scan_en: [join $counts { mid and }] top buffers above the trunks"
}

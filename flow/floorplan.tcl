source [file join [file dirname [info script]] macro_fences.tcl]

# the flow sources this file inside a procedure
global core_lx core_ly core_ux core_uy site_width

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[lindex [$block getRows] 0] getSpacing] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_site {x direction} {
    global core_lx site_width
    set sites [expr {($x - $core_lx) / $site_width}]
    set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    return [expr {$core_lx + $sites * $site_width}]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
}

# The router was seen to reach the pins of a column of these SRAMs only with
# each top edge 0.8 to 1.5 um above a multiple of 6.9 um, so every top edge
# lies 1.15 um above one.
set grid_pitch 6.9
set grid_offset 1.15
set halo 5.0
set min_channel 38.0
set tie_rows 2
set control_strip 100.0

set mat_width [lindex [size_of [macro_of_unit u_mat0]] 0]
set mat_height [lindex [size_of [macro_of_unit u_mat0]] 1]

# An arrangement other than the default below is named by
# FLOORPLAN_ARRANGEMENT and placed by flow/floorplan_NAME.tcl.
if {[info exists ::env(FLOORPLAN_ARRANGEMENT)] && $::env(FLOORPLAN_ARRANGEMENT) ne ""} {
    source [file join [file dirname [info script]] floorplan_$::env(FLOORPLAN_ARRANGEMENT).tcl]
} else {
    # top edges: leave rows above the top macros for their port 1 ties
    set top_limit [expr {$core_uy - $halo - $tie_rows * $row_height}]
    set top_edge [expr {floor(($top_limit - $grid_offset) / $grid_pitch) * $grid_pitch + $grid_offset}]

    # stacked macros keep the grid: channel is the least above min_channel that does
    set stack_step [expr {ceil(($mat_height + $min_channel) / $grid_pitch) * $grid_pitch}]
    set channel [expr {$stack_step - $mat_height}]

    # bank A, west edge, address and control pins facing east
    foreach unit {u_mat2 u_mat1 u_mat0} level {0 1 2} {
        set top [expr {$top_edge - $level * $stack_step}]
        place_at [macro_of_unit $unit] $core_lx [expr {$top - $mat_height}] MY
    }

    # bank B, east edge, address and control pins facing west
    set east_x [snap_site [expr {$core_ux - $mat_width}] down]
    foreach unit {u_mat5 u_mat4 u_mat3} level {0 1 2} {
        set top [expr {$top_edge - $level * $stack_step}]
        place_at [macro_of_unit $unit] $east_x [expr {$top - $mat_height}] R0
    }

    # centre column, a control strip east of bank A
    set centre_x [snap_site [expr {$core_lx + $mat_width + $control_strip}] up]
    place_at [macro_of_unit u_noise_ram] $centre_x [expr {$top_edge - $mat_height}] R0
    place_at [macro_of_unit u_state_ram] $centre_x [expr {$top_edge - $stack_step - $mat_height}] MX

    # frame ring, north edge, a control strip west of bank B
    set ring [macro_of_unit u_ring_ram]
    lassign [size_of $ring] ring_width ring_height
    set ring_x [snap_site [expr {$east_x - $control_strip - $ring_width}] down]
    place_at $ring $ring_x [expr {$top_edge - $ring_height}] R0

    set lowest [expr {$top_edge - 2 * $stack_step - $mat_height}]
    if {$lowest - $core_ly < $min_channel} {
        utl::error FLW 912 "bottom channel [format %.2f [expr {$lowest - $core_ly}]] um is under $min_channel um"
    }
    if {$ring_x - ($centre_x + $mat_width) < 2 * $halo + 4 * $row_height} {
        utl::error FLW 913 "no rows between the centre column and the frame ring"
    }
    utl::info FLW 914 "macro top edge [format %.2f $top_edge] um, channel [format %.2f $channel] um"
}

proc macro_box {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Each macro gets a fence of rows along every edge that has connected pins:
# a strip as deep as the free space allows, up to strip_depth, shared half
# and half where two such edges face each other, and spanning the pins. The
# fence holds only the capture registers and input drivers of that macro, so
# every read net stays within the macro's output load limit.
if {![info exists strip_depth]} {
    set strip_depth 30.0
}
set pin_margin 20.0
set tie_depth [expr {$tie_rows * $row_height}]

proc edge_pins {inst} {
    # connected pins by edge: position along the edge, and whether a tie cell drives it
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [macro_box $inst] lx ly ux uy
    set edges [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
            continue
        }
        set driver [net_driver $net]
        set tied [expr {$driver ne "NULL" && $driver ne $inst && [llength [signal_iterms $driver input]] == 0}]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distances [list [expr {$y - $ly}] south [expr {$uy - $y}] north [expr {$x - $lx}] west [expr {$ux - $x}] east]
        set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
        set along [expr {$edge eq "south" || $edge eq "north" ? $x : $y}]
        dict lappend edges $edge [list $along $tied]
    }
    return $edges
}

proc facing_edge {inst edge} {
    # free distance from a macro edge to the next macro or the core edge, and that macro
    global core_lx core_ly core_ux core_uy
    lassign [macro_box $inst] lx ly ux uy
    switch $edge {
        south {set limit [expr {$ly - $core_ly}]}
        north {set limit [expr {$core_uy - $uy}]}
        west {set limit [expr {$lx - $core_lx}]}
        east {set limit [expr {$core_ux - $ux}]}
    }
    set facing "NULL"
    foreach other [macro_insts] {
        if {$other eq $inst} {
            continue
        }
        lassign [macro_box $other] ox1 oy1 ox2 oy2
        switch $edge {
            south {set gap [expr {$ly - $oy2}]; set across [expr {$ox1 < $ux && $lx < $ox2}]}
            north {set gap [expr {$oy1 - $uy}]; set across [expr {$ox1 < $ux && $lx < $ox2}]}
            west {set gap [expr {$lx - $ox2}]; set across [expr {$oy1 < $uy && $ly < $oy2}]}
            east {set gap [expr {$ox1 - $ux}]; set across [expr {$oy1 < $uy && $ly < $oy2}]}
        }
        if {$across && $gap >= 0 && $gap < $limit} {
            set limit $gap
            set facing $other
        }
    }
    return [list $limit $facing]
}

# pins of every macro edge, and whether only tie cells drive them
set edge_info [dict create]
foreach inst [macro_insts] {
    dict for {edge pins} [edge_pins $inst] {
        set tie_only 1
        set positions {}
        foreach pin $pins {
            lassign $pin along tied
            lappend positions $along
            if {!$tied} {
                set tie_only 0
            }
        }
        dict set edge_info [$inst getName] $edge [list $positions $tie_only]
    }
}

set opposite {south north north south west east east west}
set strips [dict create]
foreach inst [macro_insts] {
    lassign [macro_box $inst] lx ly ux uy
    dict for {edge info} [dict get $edge_info [$inst getName]] {
        lassign $info positions tie_only
        set low [expr {[tcl::mathfunc::min {*}$positions] - $pin_margin}]
        set high [expr {[tcl::mathfunc::max {*}$positions] + $pin_margin}]
        lassign [facing_edge $inst $edge] free facing
        set usable [expr {$free - ($facing eq "NULL" ? 1 : 2) * $halo}]
        if {$facing ne "NULL" && [dict exists $edge_info [$facing getName] [dict get $opposite $edge]]} {
            set other_tie_only [lindex [dict get $edge_info [$facing getName] [dict get $opposite $edge]] 1]
            if {$other_tie_only && !$tie_only} {
                set usable [expr {$usable - $tie_depth}]
            } elseif {$other_tie_only == $tie_only} {
                set usable [expr {$usable / 2.0}]
            }
        }
        set full [expr {$edge in {west east} && [info exists side_strip_depth] ? $side_strip_depth : $strip_depth}]
        set depth [expr {min($tie_only ? $tie_depth : $full, $usable)}]
        if {$depth < $tie_depth - 1e-6} {
            continue
        }
        switch $edge {
            south {set strip [list [expr {max($low, $lx)}] [expr {$ly - $halo - $depth}] [expr {min($high, $ux)}] [expr {$ly - $halo}]]}
            north {set strip [list [expr {max($low, $lx)}] [expr {$uy + $halo}] [expr {min($high, $ux)}] [expr {$uy + $halo + $depth}]]}
            west {set strip [list [expr {$lx - $halo - $depth}] [expr {max($low, $ly)}] [expr {$lx - $halo}] [expr {min($high, $uy)}]]}
            east {set strip [list [expr {$ux + $halo}] [expr {max($low, $ly)}] [expr {$ux + $halo + $depth}] [expr {min($high, $uy)}]]}
        }
        dict lappend strips [$inst getName] $strip
    }
}

# fences and their members
foreach inst [macro_insts] {
    set unit [unit_of_macro $inst]
    set region [odb::dbRegion_create $block "fence_$unit"]
    $region setRegionType EXCLUSIVE
    foreach strip [dict get $strips [$inst getName]] {
        lassign $strip x1 y1 x2 y2
        odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
    }
    set group [odb::dbGroup_create $region "fence_$unit"]
    set count 0
    foreach member [fence_members $inst] {
        $group addInst $member
        incr count
    }
    utl::info FLW 915 "fence_$unit: [llength [dict get $strips [$inst getName]]] strips, $count cells"
}

# Placement blockages over the mouths of the channels between stacked
# macros keep every cell out of them, where the routes out of the channels
# and along the control strips cross. Soft ones let repair and hold buffers
# in after global placement, and the router then overflowed there.
set mouth_length 50.0
set mouths 0
set obstacles {}
foreach inst [macro_insts] {
    lappend obstacles [macro_box $inst]
}
foreach upper [macro_insts] {
    lassign [macro_box $upper] ulx uly uux uuy
    set floor $core_ly
    foreach lower [macro_insts] {
        lassign [macro_box $lower] llx lly lux luy
        if {$luy <= $uly && $llx < $uux && $ulx < $lux && $luy > $floor} {
            set floor $luy
        }
    }
    if {$uly - $floor > 2 * $min_channel} {
        continue
    }
    if {$floor == $core_ly && [info exists core_edge_mouths] && !$core_edge_mouths} {
        continue
    }
    foreach side {west east} {
        if {$side eq "west"} {
            set box [list [expr {$ulx - $mouth_length}] $floor $ulx $uly]
        } else {
            set box [list $uux $floor [expr {$uux + $mouth_length}] $uly]
        }
        lassign $box x1 y1 x2 y2
        set x1 [expr {max($x1, $core_lx)}]
        set x2 [expr {min($x2, $core_ux)}]
        if {$x2 - $x1 < 1.0} {
            continue
        }
        set blocked 0
        foreach other $obstacles {
            if {[overlaps [list $x1 $y1 $x2 $y2] $other]} {
                set blocked 1
            }
        }
        if {!$blocked} {
            odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]
            incr mouths
        }
    }
}
utl::info FLW 916 "$mouths placement blockages at channel mouths"

# The gaps between the top row of macros reach the logic below only across
# their own width, on met2 and met4. Logic that placement put in their free
# rows (engine, host and probe input cells) needed more tracks across the
# top macros' lower edge than there are, so only the fences are left there
# and every other row of these gaps is blocked.
set top_row {}
foreach inst [macro_insts] {
    lassign [macro_box $inst] lx ly ux uy
    if {abs($uy - $top_edge) < 0.01} {
        lappend top_row [list $lx $ly $ux $uy]
    }
}
set top_row [lsort -real -index 0 $top_row]
set band_bottom [tcl::mathfunc::min {*}[lmap box $top_row {lindex $box 1}]]
set fence_boxes {}
dict for {name boxes} $strips {
    lappend fence_boxes {*}$boxes
}

proc free_boxes {area taken} {
    # the parts of area that no box in taken covers, as grid cells merged along y
    lassign $area ax1 ay1 ax2 ay2
    set xs [list $ax1 $ax2]
    set ys [list $ay1 $ay2]
    foreach box $taken {
        lassign $box x1 y1 x2 y2
        foreach x [list $x1 $x2] {
            if {$x > $ax1 && $x < $ax2} {
                lappend xs $x
            }
        }
        foreach y [list $y1 $y2] {
            if {$y > $ay1 && $y < $ay2} {
                lappend ys $y
            }
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set free {}
    foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
        set start ""
        foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
            set covered 0
            foreach box $taken {
                lassign $box bx1 by1 bx2 by2
                if {$bx1 <= $x1 + 1e-6 && $x2 <= $bx2 + 1e-6 && $by1 <= $y1 + 1e-6 && $y2 <= $by2 + 1e-6} {
                    set covered 1
                    break
                }
            }
            if {!$covered && $start eq ""} {
                set start $y1
            } elseif {$covered && $start ne ""} {
                lappend free [list $x1 $start $x2 $y1]
                set start ""
            }
        }
        if {$start ne ""} {
            lappend free [list $x1 $start $x2 [lindex $ys end]]
        }
    }
    return $free
}

set gap_blockages 0
foreach left [lrange $top_row 0 end-1] right [lrange $top_row 1 end] {
    set x1 [expr {[lindex $left 2] + $halo}]
    set x2 [expr {[lindex $right 0] - $halo}]
    if {$x2 - $x1 < 1.0} {
        continue
    }
    foreach box [free_boxes [list $x1 $band_bottom $x2 $core_uy] $fence_boxes] {
        lassign $box bx1 by1 bx2 by2
        if {$bx2 - $bx1 < 0.5 || $by2 - $by1 < 0.5} {
            continue
        }
        odb::dbBlockage_create $block [um $bx1] [um $by1] [um $bx2] [um $by2]
        incr gap_blockages
    }
}
utl::info FLW 921 "$gap_blockages placement blockages between the top macros"

# An arrangement that leaves more than tie rows above its top macros sets
# top_rows_fenced, so that those rows too hold only fences. Open to logic,
# they drew engine cells whose nets then had to leave through the gaps.
if {[info exists top_rows_fenced] && $top_rows_fenced} {
    set top_blockages 0
    foreach box $top_row {
        lassign $box lx ly ux uy
        foreach free [free_boxes [list $lx $uy $ux $core_uy] $fence_boxes] {
            lassign $free bx1 by1 bx2 by2
            if {$bx2 - $bx1 < 0.5 || $by2 - $by1 < 0.5} {
                continue
            }
            odb::dbBlockage_create $block [um $bx1] [um $by1] [um $bx2] [um $by2]
            incr top_blockages
        }
    }
    utl::info FLW 924 "$top_blockages placement blockages above the top macros"
}

# The channels under the macros leave only across their open ends, on met1
# and met3. Output unit and clock cells in the free rows of the bottom
# channel needed more tracks out of the west stack than there are, so the
# channels too hold nothing but their fences.
set channel_blockages 0
foreach upper [macro_insts] {
    lassign [macro_box $upper] ulx uly uux uuy
    set floor $core_ly
    set below 0
    foreach lower [macro_insts] {
        lassign [macro_box $lower] llx lly lux luy
        if {$luy <= $uly && $llx < $uux && $ulx < $lux && $luy > $floor} {
            set floor $luy
            set below 1
        }
    }
    if {$uly - $floor > 2 * $min_channel} {
        continue
    }
    set y1 [expr {$below ? $floor + $halo : $floor}]
    foreach box [free_boxes [list $ulx $y1 $uux [expr {$uly - $halo}]] $fence_boxes] {
        lassign $box bx1 by1 bx2 by2
        if {$bx2 - $bx1 < 0.5 || $by2 - $by1 < 0.5} {
            continue
        }
        odb::dbBlockage_create $block [um $bx1] [um $by1] [um $bx2] [um $by2]
        incr channel_blockages
    }
}
utl::info FLW 922 "$channel_blockages placement blockages in the channels under the macros"

# The same holds for the control strips between side by side macros lower
# down (bank A and the state memory): their ends are all that the logic
# below reaches them through.
set strip_blockages 0
foreach left [macro_insts] {
    lassign [macro_box $left] lx1 ly1 lx2 ly2
    foreach right [macro_insts] {
        lassign [macro_box $right] rx1 ry1 rx2 ry2
        set y1 [expr {max($ly1, $ry1)}]
        set y2 [expr {min($ly2, $ry2)}]
        if {$right eq $left || $rx1 <= $lx2 || $rx1 - $lx2 > 2 * $control_strip || $y2 <= $y1} {
            continue
        }
        foreach box [free_boxes [list [expr {$lx2 + $halo}] $y1 [expr {$rx1 - $halo}] $y2] $fence_boxes] {
            lassign $box bx1 by1 bx2 by2
            if {$bx2 - $bx1 < 0.5 || $by2 - $by1 < 0.5} {
                continue
            }
            odb::dbBlockage_create $block [um $bx1] [um $by1] [um $bx2] [um $by2]
            incr strip_blockages
        }
    }
}
utl::info FLW 923 "$strip_blockages placement blockages in the control strips between macros"

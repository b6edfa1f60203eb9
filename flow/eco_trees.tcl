# ECO procedures for the scan enable tree and for long nets, sourced by
# flow/eco.tcl. Each returns the names of the cells that it added or moved,
# for legalization and routing in the ECO's common tail.

source [file join [file dirname [info script]] macro_fences.tcl]

set ::eco_copies 0

# input pins on a net, and the centre of their cells in database units
proc eco_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc eco_centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco_worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
    return $worst
}

proc eco_place_at_centre {inst iterms} {
    lassign [eco_centre $iterms] x y
    eco_take_spot $inst $x $y
}

# the group that holds every cell of these pins, or NULL
proc eco_common_group {iterms} {
    set group ""
    foreach iterm $iterms {
        set other [[$iterm getInst] getGroup]
        if {$group eq ""} {
            set group $other
        } elseif {$other ne $group} {
            return "NULL"
        }
    }
    return [expr {$group eq "" ? "NULL" : $group}]
}

# A copy of a one-input buffer of the scan enable tree on the same input
# net, driving the given pins from the middle of them, or from the free
# stretch nearest to the point at (database units). The copy and its net
# are kept from repair like the rest of the tree.
proc eco_copy_buffer {driver iterms {at ""}} {
    set block [ord::get_db_block]
    set input [$driver findITerm A]
    set output [$driver findITerm X]
    set old_net [$output getNet]
    set input_net [$input getNet]
    set name "[$driver getName]_split_[incr ::eco_copies]"
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType [$old_net getSigType]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set kept [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    [$copy findITerm A] connect $input_net
    $input_net setDoNotTouch $kept
    [$copy findITerm X] connect $net
    $old_net setDoNotTouch 0
    foreach iterm $iterms {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $load setDoNotTouch $held
    }
    set group [eco_common_group $iterms]
    if {$group ne "NULL"} {
        $group addInst $copy
    }
    if {$at eq ""} {
        eco_place_at_centre $copy $iterms
    } else {
        eco_take_spot $copy {*}$at
    }
    lappend ::eco_untouched $copy $net $old_net
    return $copy
}

# Scan enable leaves whose registers lie in macro fences. The stitching puts
# a leaf at the middle of a cluster of registers, and a cluster in the strip
# between the noise and state memories took registers of both fences; the
# leaf, a member of neither, was legalized up to 500 um away, outside them
# (scan_en_leaf_262 at 500 um from the u_mat2 registers, 0.79 ns at ss in
# signoff-6, and scan_en_leaf_250 at 350 um, 1.02 ns at its input). Each
# fence's share of a leaf's registers gets a leaf of its own in that fence,
# at their middle; the registers outside fences stay with the leaf.
proc eco_fence_leaves {} {
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        if {![regexp {^scan_en_leaf_[0-9]+$} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        set parts [dict create]
        foreach iterm [eco_sinks $net] {
            set group [[$iterm getInst] getGroup]
            dict lappend parts [expr {$group eq "NULL" ? "" : [$group getName]}] $iterm
        }
        set fences [lsort [lsearch -all -inline -not -exact [dict keys $parts] ""]]
        if {[llength $fences] == 0} {
            continue
        }
        $inst setDoNotTouch 0
        lappend ::eco_untouched $inst
        # the leaf keeps the registers outside fences, or else the first fence's
        set keep ""
        if {![dict exists $parts ""]} {
            set keep [lindex $fences 0]
            set fences [lrange $fences 1 end]
        }
        foreach fence $fences {
            set copy [eco_copy_buffer $inst [dict get $parts $fence]]
            lappend moved [$copy getName]
            utl::info FLW 964 [format "scan enable leaf %s: %d registers of %s get their own leaf %s" \
                [$inst getName] [llength [dict get $parts $fence]] $fence [$copy getName]]
        }
        set sinks [eco_sinks $net]
        if {$keep ne ""} {
            set group [$block findGroup $keep]
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
            }
            utl::info FLW 964 [format "scan enable leaf %s joins %s with its %d registers" [$inst getName] $keep [llength $sinks]]
        }
        eco_place_at_centre $inst $sinks
        lappend moved [$inst getName]
    }
    return $moved
}

# Scan enable buffers above the leaves whose worst load slew at ss is over
# the limit: the loads are cut at the widest gaps along the longer side of
# their box into as many parts as the slew is over the aim, and each part
# beyond the first gets a copy of the buffer on the same input net. The mid
# buffer scan_en_mid_0 drove 12 trunks over 745 by 645 um, and they saw
# 0.84 to 0.90 ns at ss (signoff-6).
# The slews are read before any edit of the tree: a net whose pins change
# loses its extracted parasitics, and slews read after were several times
# too high. The root is left whole: its input is the scan enable port, and a
# copy of it doubled the port's load (1.67 ns at the root's input, trial closure-2).
proc eco_scan_buffer_slews {} {
    set slews [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^scan_en_(top|mid|trunk)_[0-9]+$} [$inst getName]]} {
            set sinks [eco_sinks [[$inst findITerm X] getNet]]
            if {[llength $sinks] > 0} {
                dict set slews [$inst getName] [eco_worst_slew $sinks]
            }
        }
    }
    return $slews
}

proc eco_split_scan_buffers {slews limit aim reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    foreach name [lsort [dict keys $slews]] {
        set inst [$block findInst $name]
        set worst [dict get $slews $name]
        set sinks [eco_sinks [[$inst findITerm X] getNet]]
        if {[llength $sinks] < 2 || $worst <= $limit} {
            continue
        }
        set parts [expr {min([llength $sinks], int(ceil($worst / $aim)))}]
        set loads {}
        set xs {}
        set ys {}
        foreach iterm $sinks {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend loads [list $x $y $iterm]
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
        # parts of equal count along the longer side: cut at the widest gaps
        # instead, scan_en_mid_0 kept one trunk, a copy took another, and the
        # last copy drove the other 12 over 1,797 um (0.91 ns at ss, trial r1)
        set loads [lsort -integer -index $axis $loads]
        set groups {}
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {$part * [llength $loads] / $parts}]
            set last [expr {($part + 1) * [llength $loads] / $parts - 1}]
            lappend groups [lmap load [lrange $loads $first $last] {lindex $load 2}]
        }
        # A part whose middle has no free stretch within reach gets its copy
        # beside the buffer, so that their input net stays short: placed at
        # the free stretch nearest the part's middle, the copy of
        # scan_en_trunk_19 stood 433 um from it, and the longer input net
        # took both copies' inputs to 0.80 ns at ss (trial closure-10); left
        # whole, the buffer drove its leaves at 0.77 to 0.79 ns (trial
        # closure-12).
        $inst setDoNotTouch 0
        lappend ::eco_untouched $inst
        set box [$inst getBBox]
        set beside [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        # the buffer stays where it stands, which is legal: moved to the
        # middle of its part, scan_en_mid_2 was legalized 992 um away
        # (trial closure-2)
        foreach group [lrange $groups 1 end] {
            set common [eco_common_group $group]
            lassign [eco_centre $group] cx cy
            set spot [eco_find_spot [$inst getMaster] [expr {$common eq "NULL" ? "" : [$common getName]}] $cx $cy]
            if {$spot eq "" || [lindex $spot 3] > $reach * $dbu} {
                set copy [eco_copy_buffer $inst $group $beside]
                utl::info FLW 978 [format "%s drives a part of %d loads of %s from beside it: no free stretch within %.0f um of their middle" \
                    [$copy getName] [llength $group] $name $reach]
            } else {
                set copy [eco_copy_buffer $inst $group]
            }
            lappend moved [$copy getName]
        }
        utl::info FLW 965 [format "scan enable buffer %s split into %d parts (worst load slew %.0f ps at the slow corner)" \
            [$inst getName] [llength $groups] [expr {$worst * 1e3}]]
    }
    return $moved
}

# Long nets with a slew miss that resizing could not mend, whose loads lie
# far from their driver: a buffer near the loads takes them all, so that the
# long wire drives one input. Placement put the drivers of the noise memory's
# input register enables 480 um from the registers, across the state
# memory, where no buffer can stand (1.05 to 1.09 ns at ss in signoff-6).
# An input port's long net gets its buffer at the port instead: the scan
# mode input, under case analysis, is left unbuffered by the flow's port
# buffering and reached 0.95 ns at the port. Only nets whose loads keep a
# setup slack of at least min_slack are taken, since the buffer adds its
# delay to every path through the net.
proc eco_buffer_far_loads {report reach step min_slack} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $report]
    set nets [dict create]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 0} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set port [get_ports -quiet $name]
            if {[llength $port] == 0} {
                continue
            }
            set net [get_nets -quiet -of_objects $port]
        }
        if {[llength $net] != 0} {
            dict set nets [get_full_name $net] $net
        }
    }
    close $channel
    set added {}
    foreach name [dict keys $nets] {
        set db_net [sta::sta_to_db_net [dict get $nets $name]]
        if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} {
            continue
        }
        set sinks [eco_sinks $db_net]
        if {[llength $sinks] == 0} {
            continue
        }
        set driver [net_driver $db_net]
        set port 0
        if {$driver ne "NULL"} {
            if {[[$driver getMaster] isBlock] || [regexp {__(dlygate|dlymetal|clkdlybuf)} [[$driver getMaster] getName]]} {
                continue
            }
            set box [$driver getBBox]
        } elseif {[llength [$db_net getBTerms]] == 1} {
            set box [[lindex [$db_net getBTerms] 0] getBBox]
            set port 1
        } else {
            continue
        }
        set dx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set slack 1e9
        foreach iterm $sinks {
            set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {$value ne "" && $value ne "INF"} {
                set slack [expr {min($slack, $value)}]
            }
        }
        if {$slack < $min_slack} {
            utl::info FLW 967 [format "net %s left: its loads keep %.3f ns of setup slack" $name $slack]
            continue
        }
        # Loads that lie apart are taken in groups, cut where they stand
        # more than half a step apart along the longer side of their box: a
        # driver amid loads on both sides has its loads' middle next to it,
        # and such nets were passed over at 1.17 to 1.33 ns (trial
        # closure-5).
        set points {}
        foreach iterm $sinks {
            set sink_box [[$iterm getInst] getBBox]
            lappend points [list [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}] \
                [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}] $iterm]
        }
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
        set points [lsort -integer -index $axis $points]
        set groups {}
        set members {}
        set last ""
        foreach point $points {
            if {$last ne "" && [lindex $point $axis] - $last > $step * $dbu / 2} {
                lappend groups $members
                set members {}
            }
            lappend members [lindex $point 2]
            set last [lindex $point $axis]
        }
        lappend groups $members
        foreach members $groups {
            lassign [eco_centre $members] cx cy
            set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]
            if {$distance < $reach} {
                continue
            }
            # a chain from the loads back to the driver, one buffer every
            # step of the way, the last next to the loads; a port or a
            # register drives only a short wire to the first
            set count [expr {max(1, int(ceil($distance / $step)))}]
            set shares {}
            for {set index $count} {$index >= 1} {incr index -1} {
                lappend shares [expr {0.95 * $index / $count}]
            }
            if {$port || [regexp {__s?e?df} [[$driver getMaster] getName]]} {
                lappend shares 0.05
            }
            set group [eco_common_group $members]
            set loads [lmap iterm $members {sta::db_to_sta_pin $iterm}]
            set chain {}
            foreach share $shares {
                set x [expr {($dx + $share * ($cx - $dx)) / $dbu}]
                set y [expr {($dy + $share * ($cy - $dy)) / $dbu}]
                insert_buffer -buffer_cell [get_lib_cells */sky130_fd_sc_hd__buf_8] -load_pins $loads \
                    -location [list $x $y] -buffer_name eco_far -net_name eco_far
                set buffer [net_driver [[sta::sta_to_db_pin [lindex $loads 0]] getNet]]
                if {$group ne "NULL" && [llength $chain] == 0} {
                    $group addInst $buffer
                }
                eco_take_spot $buffer [expr {$x * $dbu}] [expr {$y * $dbu}]
                lappend chain [$buffer getName]
                lappend added [$buffer getName]
                set loads [list [sta::db_to_sta_pin [$buffer findITerm A]]]
            }
            utl::info FLW 966 [format "net %s: %d of its %d loads %.0f um from its %s get the buffers %s" \
                $name [llength $members] [llength $sinks] $distance [expr {$port ? "port" : "driver"}] [join $chain]]
            lappend added {*}[eco_mend_chain $chain $dx $dy [expr {1.25 * $step * $dbu}]]
        }
    }
    return $added
}

proc eco_cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A chain's repeaters take the free stretches nearest to their aims, and
# where a macro lies under an aim that stretch lies at the macro's edge, off
# the straight line: in signoff-7 six repeaters' inputs saw 0.75 to 0.90 ns
# at ss at the ends of segments of 710 to 794 um (eco_far83541, its driver
# 355 um from its aim). A segment longer than limit (database units, from the
# driver at (dx, dy) or a repeater to the next repeater) gets one more
# repeater, on the free stretch that halves it best among its middle, the
# middles of the two L-shaped routes between its ends and their corners;
# one that would not shorten the segment by a sixth is not added. The chain
# runs from the repeater next to the loads to the one next to the driver.
proc eco_mend_chain {chain dx dy limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set added {}
    set passed {}
    for {set round 0} {$round < 8} {incr round} {
        set found -1
        for {set index 0} {$index < [llength $chain]} {incr index} {
            set name [lindex $chain $index]
            if {$name in $passed} {
                continue
            }
            lassign [eco_cell_centre [$block findInst $name]] x y
            if {$index + 1 < [llength $chain]} {
                lassign [eco_cell_centre [$block findInst [lindex $chain $index+1]]] ux uy
            } else {
                set ux $dx
                set uy $dy
            }
            set length [expr {abs($x - $ux) + abs($y - $uy)}]
            if {$length > $limit} {
                set found $index
                break
            }
        }
        if {$found < 0} {
            break
        }
        set half [expr {$length / 2.0}]
        set sx [expr {$x >= $ux ? 1 : -1}]
        set sy [expr {$y >= $uy ? 1 : -1}]
        set wide [expr {abs($x - $ux)}]
        set tall [expr {abs($y - $uy)}]
        set points [list [list [expr {($x + $ux) / 2.0}] [expr {($y + $uy) / 2.0}]] \
            [list $x $uy] [list $ux $y]]
        lappend points [expr {$wide >= $half ? [list [expr {$ux + $sx * $half}] $uy] : [list $x [expr {$uy + $sy * ($half - $wide)}]]}]
        lappend points [expr {$tall >= $half ? [list $ux [expr {$uy + $sy * $half}]] : [list [expr {$ux + $sx * ($half - $tall)}] $y]}]
        set best ""
        set best_longest $length
        foreach point $points {
            lassign $point px py
            set spot [eco_find_spot $master "" $px $py]
            if {$spot eq ""} {
                continue
            }
            lassign $spot row index left
            set cx [expr {$left + [$master getWidth] / 2.0}]
            set cy [expr {$row + [$master getHeight] / 2.0}]
            set longest [expr {max(abs($cx - $ux) + abs($cy - $uy), abs($x - $cx) + abs($y - $cy))}]
            if {$longest < $best_longest} {
                set best $point
                set best_longest $longest
            }
        }
        set name [lindex $chain $found]
        if {$best eq "" || $best_longest > 5.0 / 6.0 * $length} {
            utl::info FLW 977 [format "segment of %.0f um ahead of %s left: no free stretch shortens it" \
                [expr {$length / $dbu}] $name]
            lappend passed $name
            continue
        }
        lassign $best px py
        set load [sta::db_to_sta_pin [[$block findInst $name] findITerm A]]
        insert_buffer -buffer_cell [get_lib_cells */sky130_fd_sc_hd__buf_8] -load_pins [list $load] \
            -location [list [expr {$px / $dbu}] [expr {$py / $dbu}]] -buffer_name eco_far -net_name eco_far
        set buffer [net_driver [[[$block findInst $name] findITerm A] getNet]]
        eco_take_spot $buffer $px $py
        set chain [linsert $chain [expr {$found + 1}] [$buffer getName]]
        lappend added [$buffer getName]
        utl::info FLW 976 [format "segment of %.0f um ahead of %s split by %s, the longer part %.0f um" \
            [expr {$length / $dbu}] $name [$buffer getName] [expr {$best_longest / $dbu}]]
    }
    return $added
}

# Free sites of the routed layout, read from the filler cells before they
# are removed. New and moved cells of the ECO take the free stretch nearest
# to where they are wanted, inside their fence or outside every fence, so
# that legalization, with every other cell held, leaves them there: placed
# at the middle of their loads instead, copies of scan enable buffers and
# repeaters were legalized up to 1,258 um away, where a macro or a full
# stretch of rows lay under the point (trials closure-2 and closure-3).
proc eco_collect_free {} {
    set ::eco_spotted {}
    set block [ord::get_db_block]
    set fill [dict create]
    foreach name $::env(FILL_CELLS) {
        dict set fill $name 1
    }
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $fill [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    # a tie cell keeps one free site on each side (flow/place_setup.tcl)
    set ties [dict create]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            set box [$inst getBBox]
            dict set ties [$box yMin],[$box xMax] 1
            dict set ties [$box yMin],[$box xMin] 1
        }
    }
    set ::eco_free [dict create]
    set stretches 0
    dict for {y spans} $rows {
        set merged {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {[llength $merged] > 0 && [lindex $merged end 1] == $low} {
                lset merged end 1 $high
            } else {
                lappend merged [list $low $high]
            }
        }
        set kept {}
        foreach span $merged {
            lassign $span low high
            if {[dict exists $ties $y,$low]} {
                incr low $site
            }
            if {[dict exists $ties $y,$high]} {
                incr high -$site
            }
            if {$high > $low} {
                lappend kept [list $low $high]
            }
        }
        dict set ::eco_free $y $kept
        incr stretches [llength $kept]
    }
    set ::eco_orient [dict create]
    foreach row [$block getRows] {
        dict set ::eco_orient [[$row getBBox] yMin] [$row getOrient]
    }
    set ::eco_site [[[lindex [$block getRows] 0] getSite] getWidth]
    # hard placement blockages and macros with their halos hold no cell,
    # though the filler cells may stand there
    set ::eco_blocked {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend ::eco_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
            lappend ::eco_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set ::eco_regions {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend ::eco_regions [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    utl::info FLW 968 "[dict size $::eco_free] rows hold $stretches free stretches"
}

proc eco_blocked {lx ly ux uy} {
    foreach box $::eco_blocked {
        lassign $box bx1 by1 bx2 by2
        if {$lx < $bx2 && $bx1 < $ux && $ly < $by2 && $by1 < $uy} {
            return 1
        }
    }
    return 0
}

proc eco_group_at {x y} {
    foreach region $::eco_regions {
        lassign $region name lx ly ux uy
        if {$x >= $lx && $x < $ux && $y >= $ly && $y < $uy} {
            return $name
        }
    }
    return ""
}

# the free stretch nearest to (x, y), database units, for a cell of this
# master in this group ("" for none): {row index left distance}, or ""
proc eco_find_spot {master group x y} {
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    set best_distance 1e18
    set ys [lsort -integer [dict keys $::eco_free]]
    set ys [lsort -real -index 1 [lmap row $ys {list $row [expr {abs($row + $height / 2.0 - $y)}]}]]
    foreach entry $ys {
        lassign $entry row dy
        if {$dy >= $best_distance} {
            break
        }
        set index 0
        foreach span [dict get $::eco_free $row] {
            lassign $span low high
            if {$high - $low >= $width} {
                set left [expr {min(max(round($x - $width / 2.0), $low), $high - $width)}]
                set left [expr {$low + (($left - $low) / $::eco_site) * $::eco_site}]
                set distance [expr {abs($left + $width / 2.0 - $x) + $dy}]
                if {$distance < $best_distance &&
                    [eco_group_at [expr {$left + 1}] [expr {$row + 1}]] eq $group &&
                    [eco_group_at [expr {$left + $width - 1}] [expr {$row + 1}]] eq $group &&
                    [eco_group_at [expr {$left + 1}] [expr {$row + $height - 1}]] eq $group &&
                    [eco_group_at [expr {$left + $width - 1}] [expr {$row + $height - 1}]] eq $group &&
                    ![eco_blocked $left $row [expr {$left + $width}] [expr {$row + $height}]]} {
                    set best [list $row $index $left]
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [list {*}$best $best_distance]
}

# puts inst on the free stretch nearest to (x, y), database units
proc eco_take_spot {inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
    set best [eco_find_spot [$inst getMaster] $group $x $y]
    if {$best eq ""} {
        utl::warn FLW 969 "no free stretch for [$inst getName]; left to legalization"
        $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
        $inst setPlacementStatus PLACED
        return
    }
    lassign $best row index left best_distance
    set spans [dict get $::eco_free $row]
    lassign [lindex $spans $index] low high
    set parts {}
    if {$left > $low} {
        lappend parts [list $low $left]
    }
    if {$left + $width < $high} {
        lappend parts [list [expr {$left + $width}] $high]
    }
    dict set ::eco_free $row [lreplace $spans $index $index {*}$parts]
    $inst setOrient [dict get $::eco_orient $row]
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    lappend ::eco_spotted [list $inst $group]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    utl::info FLW 970 [format "%s on a free stretch at (%.1f, %.1f) um, %.1f um from its aim" \
        [$inst getName] [expr {$left / double($dbu)}] [expr {$row / double($dbu)}] [expr {$best_distance / $dbu}]]
}

# The first driver up a clock net's tree that is no clock buffer or
# inverter: a clock gate, or the port for a free branch. A register may
# move only between leaves of one source, so that its clock keeps its gate.
proc eco_clock_source {net} {
    set seen 0
    while {$seen < 64} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "port:[$net getName]"
        }
        if {![regexp {__clk(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
            return "cell:[$driver getName]"
        }
        set input [lindex [signal_iterms $driver input] 0]
        set net [$input getNet]
        incr seen
    }
    return ""
}

# Port registers clocked far later than the mean of all port registers are
# hung on a nearby leaf of the same clock that reaches them earlier. The
# set of port registers here is wider than sign-off's, and its mean was
# 0.19 ns later than sign-off's (trial closure-5), so a register moves when
# it is over limit after the mean here, and only to a leaf that brings it
# within aim of it. The
# tree is balanced on estimated wires, and the routed tree clocked seven
# port registers of u_est_out 0.6 ns after the mean (0.625 ns against 0.5,
# trial closure-3). A register moves only if its own setup slack can pay
# for the earlier clock, and hold is repaired afterwards in the repair pass.
proc eco_port_skew {limit aim reach} {
    set ::eco_lifted [dict create]
    set hung [dict create]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved {}
    set registers [dict create]
    # registers at ports: those that a data input reaches or that reach an
    # output; resets and scan controls, which reach nearly every register,
    # are left out by their fanout
    set cells [get_fanin -to [all_outputs] -startpoints_only -only_cells]
    foreach port [all_inputs -no_clocks] {
        set reached [get_fanout -from $port -endpoints_only -only_cells]
        if {[llength $reached] <= 200} {
            set cells [concat $cells $reached]
        }
    }
    foreach cell $cells {
        if {[get_full_name $cell] eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$clock getNet] getSigType] ne "CLOCK"} {
            continue
        }
        dict set registers [$inst getName] $inst
    }
    if {[dict size $registers] == 0} {
        return $moved
    }
    # arrivals by clock net, so that each clock has its own mean
    set arrivals [dict create]
    dict for {name inst} $registers {
        set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set root [get_name [lindex [get_property $pin clocks] 0]]
        dict lappend arrivals $root [list $name $arrival]
    }
    # leaf nets: clock nets whose loads include registers, by their driver's arrival
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]]} {
            continue
        }
        set leaf 1
        foreach load [net_loads $net] {
            if {[regexp {__clk(buf|inv)_[0-9]+$} [[$load getMaster] getName]]} {
                set leaf 0
            }
        }
        if {!$leaf} {
            continue
        }
        set output [sta::db_to_sta_pin [lindex [signal_iterms $driver output] 0]]
        set arrival [get_property $output arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set box [$driver getBBox]
        lappend leaves [list $net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [eco_clock_source $net]]
    }
    dict for {clock entries} $arrivals {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
        utl::info FLW 974 [format "%s: %d port registers, mean clock arrival %.3f ns" $clock [llength $entries] $mean]
        foreach entry $entries {
            lassign $entry name arrival
            if {$arrival - $mean <= $limit} {
                continue
            }
            set inst [dict get $registers $name]
            set clock_pin [$inst findITerm CLK]
            set slack [get_property [sta::db_to_sta_pin [$inst findITerm D]] slack_max]
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set best ""
            set best_distance [expr {$reach * $dbu}]
            set source [eco_clock_source [$clock_pin getNet]]
            foreach leaf $leaves {
                lassign $leaf net leaf_arrival leaf_x leaf_y leaf_source
                if {$source eq "" || $leaf_source ne $source || $net eq [$clock_pin getNet]} {
                    continue
                }
                # Each leaf takes two port registers at most: six hung on
                # one leaf of eight took it to 215 um of wire and its
                # registers' clock slew to 152 ps at tt (trial rc2-4).
                if {[dict exists $hung [$net getName]] && [dict get $hung [$net getName]] >= 2} {
                    continue
                }
                # about 0.1 ns of wire and load beyond the leaf's output
                set shift [expr {$arrival - ($leaf_arrival + 0.1)}]
                if {$arrival - $shift - $mean > $aim || $shift > $slack - 0.3 || $shift <= 0.05} {
                    continue
                }
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                # no earlier leaf of the same source near it: its own leaf
                # driver takes the largest clock buffer, once
                set driver [net_driver [$clock_pin getNet]]
                set largest [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
                set parent "NULL"
                if {$driver ne "NULL"} {
                    set parent [net_driver [[lindex [signal_iterms $driver input] 0] getNet]]
                }
                if {$driver ne "NULL" && [regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]] &&
                    [$driver getMaster] ne $largest} {
                    utl::info FLW 972 [format "port register %s at %.3f ns against a mean of %.3f: no earlier leaf within %.0f um; its leaf %s from %s to the largest clock buffer" \
                        $name $arrival $mean $reach [$driver getName] [[$driver getMaster] getName]]
                    $driver swapMaster $largest
                    lappend moved [$driver getName]
                } elseif {$driver ne "NULL" && ![dict exists $::eco_lifted [$driver getName]] &&
                          $parent ne "NULL" && [regexp {__clkbuf_[0-9]+$} [[$parent getMaster] getName]]} {
                    # the leaf already has the largest size: it is hung one
                    # level up the tree, ahead of its parent buffer, if that
                    # brings its registers within aim of the mean and no
                    # further than the limit before it
                    set parent_in [lindex [signal_iterms $parent input] 0]
                    set parent_out [lindex [signal_iterms $parent output] 0]
                    set lift [expr {[get_property [sta::db_to_sta_pin $parent_out] arrival_max_rise] - \
                                    [get_property [sta::db_to_sta_pin $parent_in] arrival_max_rise]}]
                    set worst_slack 1e9
                    foreach load [net_loads [$clock_pin getNet]] {
                        set data [$load findITerm D]
                        if {$data ne "NULL"} {
                            set value [get_property [sta::db_to_sta_pin $data] slack_max]
                            if {$value ne "" && $value ne "INF"} {
                                set worst_slack [expr {min($worst_slack, $value)}]
                            }
                        }
                    }
                    # the leaf's registers launch earlier by the lift, so
                    # their paths' hold slack must pay for it: lifted
                    # unchecked, leaves 0.62 ns earlier left hold at
                    # -0.062 ns and its repair added 800 cells (trial
                    # closure-7)
                    set hold_slack 1e9
                    foreach load [net_loads [$clock_pin getNet]] {
                        set output [$load findITerm Q]
                        if {$output ne "NULL"} {
                            set value [get_property [sta::db_to_sta_pin $output] slack_min]
                            if {$value ne "" && $value ne "INF"} {
                                set hold_slack [expr {min($hold_slack, $value)}]
                            }
                        }
                    }
                    set after [expr {$arrival - $lift - $mean}]
                    if {$after <= $aim && $after >= -$limit && $lift <= $worst_slack - 0.3 && $lift <= $hold_slack - 0.05} {
                        dict set ::eco_lifted [$driver getName] 1
                        set input [lindex [signal_iterms $driver input] 0]
                        set held [$driver isDoNotTouch]
                        $driver setDoNotTouch 0
                        $input disconnect
                        $input connect [$parent_in getNet]
                        $driver setDoNotTouch $held
                        lappend moved [$driver getName] [$parent getName]
                        utl::info FLW 972 [format "port register %s at %.3f ns against a mean of %.3f: its leaf %s hung ahead of %s, %.3f ns earlier" \
                            $name $arrival $mean [$driver getName] [$parent getName] $lift]
                    } else {
                        utl::info FLW 972 [format "port register %s at %.3f ns against a mean of %.3f: no earlier leaf within %.0f um, and one level up (%.3f ns earlier) does not serve" \
                            $name $arrival $mean $reach $lift]
                    }
                } elseif {$driver ne "NULL" && [dict exists $::eco_lifted [$driver getName]]} {
                    utl::info FLW 972 [format "port register %s at %.3f ns against a mean of %.3f: its leaf was hung one level up" \
                        $name $arrival $mean]
                } else {
                    utl::info FLW 972 [format "port register %s at %.3f ns against a mean of %.3f: no earlier leaf within %.0f um" \
                        $name $arrival $mean $reach]
                }
                continue
            }
            dict incr hung [$best getName]
            set old [$clock_pin getNet]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $clock_pin disconnect
            $clock_pin connect $best
            $inst setDoNotTouch $held
            lappend moved [$inst getName] [[net_driver $best] getName] [[net_driver $old] getName]
            utl::info FLW 972 [format "port register %s at %.3f ns against a mean of %.3f: hung on %s, %.0f um away" \
                $name $arrival $mean [$best getName] [expr {$best_distance / double($dbu)}]]
        }
    }
    return $moved
}

# The router detours a long net round a crowded channel, which neither the
# placement nor the repair pass's chains foresee: in signoff-11 two nets
# from the channel between u_mat2 and u_mat1 into the logic, 800 um apart
# end to end, were routed down the die's west edge and along its bottom
# over 2.75 and 2.81 mm, and their loads saw 1.40 and 1.05 ns at ss. The
# routed wire is read here as a graph of its segments, so that buffers can
# stand on points of the old route (eco_route_buffers).
#
# eco_wire_path: points along a routed net, from the node nearest one place
# to the node nearest another, as {length {x y} ...} in database units, or
# {} if the wire does not join them.
proc eco_wire_path {net from to} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set nodes [dict create]
    set previous ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH} {
            set previous ""
        } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set previous [lrange [$decoder getPoint] 0 1]
            dict set nodes $previous 1
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set nodes $point 1
            if {$previous ne "" && $previous ne $point} {
                lappend segments [list $previous $point]
            }
            set previous $point
        }
    }
    # segments are cut at every node that lies on them
    set edges [dict create]
    set points [dict keys $nodes]
    foreach segment $segments {
        lassign $segment a b
        lassign $a ax ay
        lassign $b bx by
        set on [list $a $b]
        foreach point $points {
            lassign $point px py
            if {$ax == $bx && $px == $ax && $py > min($ay, $by) && $py < max($ay, $by)} {
                lappend on $point
            } elseif {$ay == $by && $py == $ay && $px > min($ax, $bx) && $px < max($ax, $bx)} {
                lappend on $point
            }
        }
        set axis [expr {$ax == $bx ? 1 : 0}]
        set on [lsort -integer -index $axis $on]
        for {set index 1} {$index < [llength $on]} {incr index} {
            set p [lindex $on [expr {$index - 1}]]
            set q [lindex $on $index]
            set length [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
            dict lappend edges $p [list $q $length]
            dict lappend edges $q [list $p $length]
        }
    }
    set start ""
    set end ""
    set start_distance -1
    set end_distance -1
    foreach point [dict keys $edges] {
        lassign $point px py
        set distance [expr {abs($px - [lindex $from 0]) + abs($py - [lindex $from 1])}]
        if {$start_distance < 0 || $distance < $start_distance} {
            set start $point
            set start_distance $distance
        }
        set distance [expr {abs($px - [lindex $to 0]) + abs($py - [lindex $to 1])}]
        if {$end_distance < 0 || $distance < $end_distance} {
            set end $point
            set end_distance $distance
        }
    }
    if {$start eq "" || $end eq ""} {
        return {}
    }
    # shortest way along the wire
    set best [dict create $start 0]
    set back [dict create]
    set open [list $start]
    set done [dict create]
    while {[llength $open] > 0} {
        set current ""
        foreach point $open {
            if {$current eq "" || [dict get $best $point] < [dict get $best $current]} {
                set current $point
            }
        }
        set open [lsearch -all -inline -not -exact $open $current]
        dict set done $current 1
        if {$current eq $end} {
            break
        }
        foreach edge [dict get $edges $current] {
            lassign $edge next length
            if {[dict exists $done $next]} {
                continue
            }
            set through [expr {[dict get $best $current] + $length}]
            if {![dict exists $best $next] || $through < [dict get $best $next]} {
                if {![dict exists $best $next]} {
                    lappend open $next
                }
                dict set best $next $through
                dict set back $next $current
            }
        }
    }
    if {![dict exists $done $end]} {
        return {}
    }
    set path [list $end]
    set point $end
    while {$point ne $start} {
        set point [dict get $back $point]
        set path [linsert $path 0 $point]
    }
    return [list [dict get $best $end] {*}$path]
}

# the point at a distance along a path of points
proc eco_path_point {points distance} {
    set walked 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] ax ay
        lassign [lindex $points $index] bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$walked + $length >= $distance && $length > 0} {
            set share [expr {($distance - $walked) / double($length)}]
            return [list [expr {round($ax + $share * ($bx - $ax))}] [expr {round($ay + $share * ($by - $ay))}]]
        }
        set walked [expr {$walked + $length}]
    }
    return [lindex $points end]
}

# The worst load with a slew miss of each signal net whose routed wire is
# longer than limit (um) gets buffers along the route from the driver to it,
# at most step (um) apart where free stretches allow: each on a point of the
# route, between a tenth and nine tenths of its length, that has a free
# stretch within 30 um, the furthest such point within step of the last
# cut. Where the route has no such point, one buffer goes to the corner of
# an L-shaped route between the driver and the load that has a free stretch
# within 100 um: in trial e2 the chain from the engine into the u_mat2
# fence ran up the channel east of the macros, along the die's north edge
# and down its west edge, 2,489 um for a distance of 886 um, over rows that
# are full all the way.
proc eco_route_buffers {report limit step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
    set lib_cell [get_lib_cells */sky130_fd_sc_hd__buf_16]
    set channel [open $report]
    set worst [dict create]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name slew]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        if {![dict exists $worst [$net getName]] || $slew > [lindex [dict get $worst [$net getName]] 1]} {
            dict set worst [$net getName] [list $iterm $slew]
        }
    }
    close $channel
    set added {}
    dict for {name entry} $worst {
        lassign $entry load_pin slew
        set net [$load_pin getNet]
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire getLength] <= $limit * $dbu} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set load [$load_pin getInst]
        set route [eco_wire_path $net [eco_cell_centre $driver] [eco_cell_centre $load]]
        if {[llength $route] == 0} {
            utl::info FLW 978 [format "net %s: its wire does not join its driver and %s; left" $name [$load getName]]
            continue
        }
        set points [lrange $route 1 end]
        set length [lindex $route 0]
        # points of the route, every 20 um, with a free stretch within 30 um
        set candidates {}
        for {set at [expr {0.1 * $length}]} {$at < 0.9 * $length} {set at [expr {$at + 20 * $dbu}]} {
            lassign [eco_path_point $points $at] px py
            set found [eco_find_spot $master "" $px $py]
            if {$found ne "" && [lindex $found 3] <= 30 * $dbu} {
                lappend candidates [list $at $px $py]
            }
        }
        # from the driver on, the furthest of them within step of the last
        # cut, or the nearest beyond it where none is
        set cuts {}
        set last 0
        while {$length - $last > $step * $dbu} {
            set pick ""
            foreach candidate $candidates {
                set at [lindex $candidate 0]
                if {$at <= $last} {
                    continue
                }
                if {$at <= $last + $step * $dbu} {
                    set pick $candidate
                } else {
                    if {$pick eq ""} {
                        set pick $candidate
                    }
                    break
                }
            }
            if {$pick eq ""} {
                break
            }
            lappend cuts $pick
            set last [lindex $pick 0]
        }
        set how "along its route"
        if {[llength $cuts] == 0} {
            lassign [eco_cell_centre $driver] dx dy
            lassign [eco_cell_centre $load] lx ly
            set best ""
            foreach corner [list [list $dx $ly] [list $lx $dy]] {
                lassign $corner cx cy
                set found [eco_find_spot $master "" $cx $cy]
                if {$found eq "" || [lindex $found 3] > 100 * $dbu} {
                    continue
                }
                set longer [expr {max(abs($cx - $dx) + abs($cy - $dy), abs($lx - $cx) + abs($ly - $cy))}]
                if {$best eq "" || $longer < [lindex $best 3]} {
                    set best [list 0 $cx $cy $longer]
                }
            }
            if {$best eq ""} {
                utl::info FLW 978 [format "net %s: %.0f um routed, no free stretch along its route or at the corners of an L-shaped route; left" \
                    $name [expr {$length / double($dbu)}]]
                continue
            }
            set cuts [list [lrange $best 0 2]]
            set how "at the corner of an L-shaped route"
        }
        # from the load back to the driver, each new buffer driving the last
        set kept_net [$net isDoNotTouch]
        set kept_load [$load isDoNotTouch]
        $net setDoNotTouch 0
        $load setDoNotTouch 0
        set names {}
        foreach cut [lreverse $cuts] {
            lassign $cut at px py
            insert_buffer -buffer_cell $lib_cell -load_pins [list [sta::db_to_sta_pin $load_pin]] \
                -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
                -buffer_name eco_route -net_name eco_route
            set buffer [net_driver [$load_pin getNet]]
            eco_take_spot $buffer $px $py
            set load_pin [$buffer findITerm A]
            set names [linsert $names 0 [$buffer getName]]
            lappend added [$buffer getName]
        }
        $net setDoNotTouch $kept_net
        $load setDoNotTouch $kept_load
        utl::info FLW 979 [format "net %s: %.0f um routed from %s to %s (%.2f ns), cut %s by %s" $name \
            [expr {$length / double($dbu)}] [$driver getName] [$load getName] $slew $how [join $names " "]]
    }
    return $added
}

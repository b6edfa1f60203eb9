# ECO on the routed design: repair against extracted parasitics, then route
# only what changed.
#
# A routed database is read with both corners' cells and each corner's
# extracted SPEF. The ECO runs in two passes, each on the extraction of the
# one before: the clock pass moves clock leaves that lie far from their
# sinks, and the repair pass resizes the drivers of slew and load misses,
# buffers delay cells on long nets and repairs hold where it fails. The
# passes are apart because a moved leaf's wires are not known until they
# are routed: in one pass, hold read -0.524 ns on the moved leaves' old
# wires, and its repair left 161 slew misses on hold buffers (signoff-3).
# Cells that the ECO left alone are locked while the new, resized and moved
# ones are legalized; only nets with a changed or moved pin lose their wires
# and are routed again.
# The last pass runs twice, the second time on the first one's routing:
# the routing of a pass can take nets that it did not touch round a crowded
# channel, and in trial p1 four nets into u_mat2 came out of the last pass
# at up to 1.41 ns at ss, where its extraction had found no miss.
if {$::env(ECO_PASS) eq "resize_again"} {
    set ::env(ECO_PASS) resize
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
# Slew, load and setup are judged against the functional constraints, which
# sign-off applies at 80 MHz; the flow's own file leaves scan_en free at
# that rate, and its shift paths, timed at 20 MHz in the shift mode, would
# lead. Hold is judged with the flow's file, so that shift paths keep their
# hold margin.
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
source [file join [file dirname [info script]] place_setup.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc eco_summary {label} {
    set file [file join $::env(REPORTS_DIR) eco_limits.rpt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set misses [llength [regexp -all -inline {VIOLATED} [read $channel]]]
    close $channel
    utl::info FLW 930 [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns, %d slew and load misses" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}] $misses]
}
eco_summary "extracted, before the ECO"

set block [ord::get_db_block]

# what each instance was before repair: master and location
set before [dict create]
set fence_before [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    dict set fence_before [$inst getName] [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
}

source [file join [file dirname [info script]] eco_trees.tcl]
eco_collect_free
remove_fillers
global_route -start_incremental

# A leaf of the clock tree that serves one strip of a fence can be legalized
# in another strip of the same fence, across the macro: leaf wires of 440 to
# 600 um left register clock pins at 200 ps of slew at the typical corner.
# Each clock net whose worst sink slew at the slow corner is over the ECO's
# limit has its driver moved to the middle of its sinks, for legalization
# to place and the router to wire again. The slow corner's slew is about 1.6
# times the typical one on these nets.
proc eco_clock_leaves {limit} {
    set block [ord::get_db_block]
    set moved {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver "NULL"
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {$driver eq "NULL" || ![regexp {__clk(buf|inv)_[0-9]+$} [[$driver getMaster] getName]] || [llength $sinks] == 0} {
            continue
        }
        # nets that reach registers, clock gates or macros: a net into tree
        # buffers alone is left to the tree
        set leaf 0
        foreach iterm $sinks {
            if {![regexp {__clk(buf|inv)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
            }
        }
        if {!$leaf} {
            continue
        }
        set worst 0.0
        set x 0
        set y 0
        foreach iterm $sinks {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$worst <= $limit} {
            continue
        }
        # A driver smaller than clkbuf_8 takes clkbuf_8: in trial p3 a
        # clkbuf_4 leaf at the middle of its 7 registers, 178 um of wire,
        # left them at 151.8 ps at tt against 150. Taking clkbuf_8 leaves to
        # clkbuf_16 as well loaded their trunks, and 32 registers under other
        # leaves came to 155.9 ps (trial p4).
        set size [regsub {^.*__clkbuf_([0-9]+)$} [[$driver getMaster] getName] {\1}]
        if {[string is integer -strict $size] && $size < 8} {
            set larger [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
            set held [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $driver swapMaster $larger
            $driver setDoNotTouch $held
            lappend moved [$driver getName]
            utl::info FLW 932 [format "clock driver %s takes %s (worst sink slew %.0f ps at the slow corner)" \
                [$driver getName] [$larger getName] [expr {$worst * 1e3}]]
        }
        set count [llength $sinks]
        # Sinks more than 300 um apart along the longer side are cut at the
        # widest gap, and the part away from the driver gets a copy of it:
        # moved to the middle of three sinks spread over 615 um, a leaf of
        # trial p1 found its nearest free stretch 475 um away and left its
        # registers at 251 ps at tt.
        set placed {}
        foreach iterm $sinks {
            set box [[$iterm getInst] getBBox]
            lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        }
        set xs [lsort -integer [lmap entry $placed {lindex $entry 0}]]
        set ys [lsort -integer [lmap entry $placed {lindex $entry 1}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
        set span [expr {$axis ? [lindex $ys end] - [lindex $ys 0] : [lindex $xs end] - [lindex $xs 0]}]
        set dbu [$block getDbUnitsPerMicron]
        if {$count >= 2 && $span > 300 * $dbu} {
            set placed [lsort -integer -index $axis $placed]
            set cut 1
            set widest -1
            for {set index 1} {$index < $count} {incr index} {
                set step [expr {[lindex $placed $index $axis] - [lindex $placed [expr {$index - 1}] $axis]}]
                if {$step > $widest} {
                    set widest $step
                    set cut $index
                }
            }
            set near [lmap entry [lrange $placed 0 [expr {$cut - 1}]] {lindex $entry 2}]
            set far [lmap entry [lrange $placed $cut end] {lindex $entry 2}]
            lassign [$driver getLocation] dx dy
            lassign [eco_centre $near] nx ny
            lassign [eco_centre $far] fx fy
            if {abs($nx - $dx) + abs($ny - $dy) > abs($fx - $dx) + abs($fy - $dy)} {
                lassign [list $far $near] near far
            }
            set copy [eco_copy_buffer $driver $far]
            lappend moved [$driver getName] [$copy getName]
            utl::info FLW 937 [format "clock driver %s: %d of its %d sinks, %.0f um apart, get the copy %s (worst sink slew %.0f ps at the slow corner)" \
                [$driver getName] [llength $far] $count [expr {$span / double($dbu)}] [$copy getName] [expr {$worst * 1e3}]]
            set sinks $near
            set count [llength $near]
            lassign [eco_centre $near] x y
            set x [expr {$x * $count}]
            set y [expr {$y * $count}]
        }
        # the driver moves only to a free stretch within 100 um of the
        # middle of its sinks
        set group [expr {[$driver getGroup] eq "NULL" ? "" : [[$driver getGroup] getName]}]
        set spot [eco_find_spot [$driver getMaster] $group [expr {$x / $count}] [expr {$y / $count}]]
        if {$spot eq "" || [lindex $spot 3] > 100 * $dbu} {
            utl::info FLW 932 [format "clock driver %s left: no free stretch within 100 um of its %d sinks" [$driver getName] $count]
            continue
        }
        eco_take_spot $driver [expr {$x / $count}] [expr {$y / $count}]
        lappend moved [$driver getName]
        utl::info FLW 932 [format "clock driver %s moved to its %d sinks (worst sink slew %.0f ps at the slow corner)" \
            [$driver getName] $count [expr {$worst * 1e3}]]
    }
    return $moved
}
# slews here are in the constraints' unit, ns
# The scan enable tree's leaves were placed by the flow's scan stitching at
# the middle of their clusters and then legalized; those whose sinks see
# over 80% of the transition limit at ss move to the middle of their sinks
# in the same pass (42 scan enable pins of the noise and state memories'
# registers were at up to 0.93 ns against 0.75).
proc eco_scan_leaves {limit} {
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        if {![regexp {^scan_en_leaf_[0-9]+(_split_[0-9]+)*$} [$inst getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set sinks {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend sinks $load
                    }
                }
            }
        }
        if {[llength $sinks] == 0} {
            continue
        }
        set worst 0.0
        set x 0
        set y 0
        foreach iterm $sinks {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$worst <= $limit} {
            continue
        }
        set count [llength $sinks]
        set master [$inst getMaster]
        # kept from repair, but free to move and be routed again here
        $inst setDoNotTouch 0
        [[lindex $sinks 0] getNet] setDoNotTouch 0
        lappend ::eco_untouched $inst [[lindex $sinks 0] getNet]
        eco_take_spot $inst [expr {$x / $count}] [expr {$y / $count}]
        lappend moved [$inst getName]
        utl::info FLW 935 [format "scan enable leaf %s moved to its %d sinks (worst sink slew %.0f ps at the slow corner)" \
            [$inst getName] $count [expr {$worst * 1e3}]]
    }
    return $moved
}

# Trunk nets of the clock trees carry no registers, so the leaf moves above
# leave them alone. A trunk net over the slew aim at ss whose driver has no
# larger size gets a buffer beside its driver that takes the loads beyond
# the widest gap between them: in signoff-11 a trunk net that fed 12 leaves
# of the u_mat1 and u_mat2 fences over 1,888 um left them at up to 0.79 ns.
# The clock ports' nets are taken with the other inputs (eco_input_ports).
proc eco_clock_trunks {limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set changed {}
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads {}
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0 || $driver eq "NULL" || $driver in $changed || [$driver getMaster] ne $master} {
            continue
        }
        set leaf 0
        set worst 0.0
        foreach iterm $loads {
            set cell [[[$iterm getInst] getMaster] getName]
            if {![regexp {__(clkbuf|clkinv|diode)_[0-9]+$} $cell]} {
                set leaf 1
            } elseif {![regexp {__diode_[0-9]+$} $cell]} {
                set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
            }
        }
        if {$leaf || $worst <= $limit} {
            continue
        }
        # the loads beyond the widest gap along the longer side
        set placed {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            lappend placed [list $load_x $load_y $iterm]
        }
        set xs [lsort -integer [lmap entry $placed {lindex $entry 0}]]
        set ys [lsort -integer [lmap entry $placed {lindex $entry 1}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
        set placed [lsort -integer -index $axis $placed]
        set cut 1
        set widest -1
        for {set index 1} {$index < [llength $placed]} {incr index} {
            set step [expr {[lindex $placed $index $axis] - [lindex $placed [expr {$index - 1}] $axis]}]
            if {$step > $widest} {
                set widest $step
                set cut $index
            }
        }
        lassign [$driver getLocation] x y
        set near [lrange $placed 0 [expr {$cut - 1}]]
        set far [lrange $placed $cut end]
        if {abs([lindex $near 0 $axis] - [expr {$axis ? $y : $x}]) > abs([lindex $far 0 $axis] - [expr {$axis ? $y : $x}])} {
            set far $near
        }
        set moving [lmap entry $far {lindex $entry 2}]
        lappend changed $driver
        set name "eco_clock_trunk_[incr count]"
        set buffer [odb::dbInst_create $block $master $name]
        set trunk_net [odb::dbNet_create $block "${name}_net"]
        $trunk_net setSigType CLOCK
        [$buffer findITerm A] connect [[lindex [signal_iterms $driver input] 0] getNet]
        [$buffer findITerm X] connect $trunk_net
        foreach iterm $moving {
            $iterm disconnect
            $iterm connect $trunk_net
        }
        eco_take_spot $buffer $x $y
        lappend changed $buffer
        utl::info FLW 993 [format "%s takes %d loads of %s (worst load slew %.0f ps at the slow corner)" \
            $name [llength $moving] [$net getName] [expr {$worst * 1e3}]]
    }
    return [lmap inst $changed {$inst getName}]
}

# Port registers that the routed tree clocks far before the mean of the
# port registers' clock arrivals get a clock buffer in front of their leaf
# driver, beside it. Sign-off takes each register's arrival as the middle of
# its early and late arrival at one corner, and the mean of those over the
# port registers of that clock. This session holds two corners, whose early
# arrival is the fast corner's, so the late arrival at ss stands in: with
# the 5% derates it reads each offset 5% larger than sign-off does. In
# signoff-11 the tree stage's buffer in front of u_est_out/u_out_gate passed
# the port skew at 0.499 ns against 0.5, and ungated output registers of
# u_est_out on three leaves were the earliest: est_frame_done 0.498 ns
# before the mean on trial e1's routing.
source [file join [file dirname [info script]] cts_ports.tcl]
proc eco_early_leaves {limit} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    set arrivals [dict create]
    dict for {name inst} [port_registers] {
        set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || $late eq "INF"} {
            continue
        }
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        dict lappend arrivals $clock [list $inst $late]
    }
    set leaves [dict create]
    dict for {clock entries} $arrivals {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
        lassign [lindex [lsort -real -index 1 $entries] 0] first first_arrival
        utl::info FLW 995 [format "%s: %d port registers, mean arrival %.3f ns, earliest %s %.3f ns before it" \
            $clock [llength $entries] $mean [$first getName] [expr {$mean - $first_arrival}]]
        foreach entry $entries {
            lassign $entry inst arrival
            set offset [expr {$arrival - $mean}]
            if {$offset >= -$limit} {
                continue
            }
            set leaf [net_driver [[$inst findITerm CLK] getNet]]
            if {$leaf eq "NULL" || ![regexp {__clkbuf_[0-9]+$} [[$leaf getMaster] getName]]} {
                continue
            }
            if {![dict exists $leaves [$leaf getName]] || $offset < [dict get $leaves [$leaf getName]]} {
                dict set leaves [$leaf getName] $offset
            }
            utl::info FLW 995 [format "port register %s of %s %.3f ns before the mean" [$inst getName] $clock [expr {-$offset}]]
        }
    }
    set added {}
    dict for {name offset} $leaves {
        set leaf [$block findInst $name]
        set input [lindex [signal_iterms $leaf input] 0]
        set net [$input getNet]
        set buffer [odb::dbInst_create $block $master "${name}_eco_delay"]
        set delayed [odb::dbNet_create $block "${name}_eco_delay_net"]
        $delayed setSigType CLOCK
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $input disconnect
        [$buffer findITerm A] connect $net
        $net setDoNotTouch $kept
        [$buffer findITerm X] connect $delayed
        $input connect $delayed
        lassign [$leaf getLocation] x y
        eco_take_spot $buffer $x $y
        lappend added [$buffer getName]
        utl::info FLW 995 "leaf $name: a clock buffer added in front"
    }
    return $added
}

# An input port whose loads lie more than reach (um) from its pin gets a
# buffer beside the pin that takes over all of them, a clock buffer for a
# clock: the tree repair's copies of the root buffers took the clock ports'
# nets to 962 um (core_clk, signoff-11) and 974 um (fabric_clk, trial r1),
# which sign-off, driving each port with the specification's buf_4, read at
# 0.95 ns at ss, and the flow's repair left the scan mode input, under case
# analysis in its constraints, driving one buffer 1,325 um away (0.95 ns,
# trial r1). Antenna diodes on these nets move with the loads.
proc eco_input_ports {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set loads {}
        set far 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                lassign [[$iterm getInst] getLocation] load_x load_y
                set far [expr {max($far, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
            }
        }
        if {[llength $loads] == 0 || $far <= $reach * $dbu} {
            continue
        }
        set clock [expr {[$net getSigType] eq "CLOCK"}]
        set master [[ord::get_db] findMaster [expr {$clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_16"}]]
        set name "eco_port_[$bterm getName]"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set buffer [odb::dbInst_create $block $master $name]
        set port_net [odb::dbNet_create $block "${name}_net"]
        $port_net setSigType [$net getSigType]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm $loads {
            set load [$iterm getInst]
            set load_kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $port_net
            $load setDoNotTouch $load_kept
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
        $net setDoNotTouch $kept
        $port_net setDoNotTouch $kept
        eco_take_spot $buffer $pin_x $pin_y
        lappend added $name
        utl::info FLW 996 [format "input %s: %d loads up to %.0f um from the pin taken by %s beside it" \
            [$bterm getName] [llength $loads] [expr {$far / double($dbu)}] $name]
    }
    return $added
}

# A load that a tie cell reaches through repeaters from over reach (um) away
# gets a tie cell of its own beside it, and repeaters left without a load
# are removed. The flow's timing holds tie nets constant and reads no slew on
# them, while sign-off does: in trial p2 the tie cells of u_mat2's unused
# port 1 address pins stood 565 um from the macro, and the repair's buffers
# on those nets, routed round the channel over 1,839 um, left four pins at up
# to 1.41 ns at ss.
proc eco_tie_loads {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
    set added {}
    set chains {}
    set touched {}
    foreach tie [$block getInsts] {
        if {[$tie getMaster] ne $master} {
            continue
        }
        lassign [eco_cell_centre $tie] tx ty
        foreach output {HI LO} {
            set net [[$tie findITerm $output] getNet]
            if {$net eq "NULL"} {
                continue
            }
            # loads through buffers and inverters, with the value they see
            set frontier [list [list $net $output]]
            set ends {}
            while {[llength $frontier] > 0} {
                lassign [lindex $frontier 0] current value
                set frontier [lrange $frontier 1 end]
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [$iterm getInst]
                    if {[is_repeater $load] && [llength [signal_iterms $load output]] == 1} {
                        set next [[lindex [signal_iterms $load output] 0] getNet]
                        if {$next ne "NULL"} {
                            set flipped [expr {[regexp {inv_[0-9]+$} [[$load getMaster] getName]] ? ($value eq "HI" ? "LO" : "HI") : $value}]
                            lappend frontier [list $next $flipped]
                            lappend chains $load
                        }
                    } else {
                        lappend ends [list $iterm $value]
                    }
                }
            }
            foreach end $ends {
                lassign $end iterm value
                set load [$iterm getInst]
                if {[$load getMaster] eq $master} {
                    continue
                }
                # beside the pin, which for a macro is far from its middle
                set pin_box [$iterm getBBox]
                set lx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set ly [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                if {abs($lx - $tx) + abs($ly - $ty) <= $reach * $dbu} {
                    continue
                }
                set name "[$tie getName]_eco_[incr ::eco_ties]"
                set copy [odb::dbInst_create $block $master $name]
                set tie_net [odb::dbNet_create $block "${name}_net"]
                set held [$load isDoNotTouch]
                $load setDoNotTouch 0
                [$iterm getNet] setDoNotTouch 0
                $iterm disconnect
                $iterm connect $tie_net
                $load setDoNotTouch $held
                [$copy findITerm $value] connect $tie_net
                set fence [eco_group_at [expr {round($lx)}] [expr {round($ly)}]]
                if {$fence ne ""} {
                    [$block findGroup $fence] addInst $copy
                }
                # left to legalization, which keeps the tie cells' padding
                $copy setLocation [expr {round($lx)}] [expr {round($ly)}]
                $copy setPlacementStatus PLACED
                lappend added $name
                lappend touched $tie
                utl::info FLW 938 [format "%s/%s, %.0f um from tie cell %s, gets %s beside it" [$load getName] \
                    [[$iterm getMTerm] getName] [expr {(abs($lx - $tx) + abs($ly - $ty)) / double($dbu)}] [$tie getName] $name]
            }
        }
    }
    # Repeaters of tie nets left without a load go, from the far end back,
    # with their nets and wires, and so do tie cells left without one. A net
    # that loses some of its loads keeps the others, and its driver is
    # returned as changed, so that the net is routed again without the
    # branch to the loads that went.
    set removed 0
    set lost {}
    foreach load [lreverse $chains] {
        if {[lsearch -exact $lost $load] >= 0} {
            continue
        }
        set outputs [signal_iterms $load output]
        if {[llength $outputs] != 1 || [llength [net_loads [[lindex $outputs 0] getNet]]] > 0} {
            continue
        }
        set inputs [signal_iterms $load input]
        set input_net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbNet_destroy [[lindex $outputs 0] getNet]
        odb::dbInst_destroy $load
        lappend lost $load
        incr removed
        if {$input_net ne "NULL"} {
            set driver [net_driver $input_net]
            if {[llength [net_loads $input_net]] == 0} {
                if {$driver ne "NULL" && [$driver getMaster] eq $master} {
                    odb::dbNet_destroy $input_net
                }
            } elseif {$driver ne "NULL"} {
                lappend added [$driver getName]
            }
        }
    }
    set ties 0
    foreach tie [lsort -unique $touched] {
        set used 0
        foreach output {HI LO} {
            set net [[$tie findITerm $output] getNet]
            if {$net ne "NULL" && [llength [net_loads $net]] > 0} {
                set used 1
            }
        }
        if {!$used} {
            foreach output {HI LO} {
                set net [[$tie findITerm $output] getNet]
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $tie
            incr ties
        }
    }
    if {[llength $added] > 0 || $removed > 0} {
        utl::info FLW 939 "tie cells beside far loads: $::eco_ties added, $removed repeaters and $ties tie cells without a load removed"
    }
    return [lsort -unique [lmap name $added {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]]
}

set ::eco_ties 0
set ::eco_untouched {}
set clock_moved {}
if {$::env(ECO_PASS) eq "clock"} {
    # the early leaves are judged first, on the extracted tree as it stands
    set clock_moved [eco_early_leaves 0.42]
    set clock_moved [concat $clock_moved [eco_clock_leaves $::env(ECO_CLOCK_SLEW_NS)]]
    set clock_moved [concat $clock_moved [eco_tie_loads 50.0]]
    set clock_moved [concat $clock_moved [eco_input_ports 400.0]]
    set clock_moved [concat $clock_moved [eco_clock_trunks 0.6]]
    set clock_moved [concat $clock_moved [eco_port_skew 0.25 0.2 150.0]]
    # The scan enable is held at 0 in the functional constraints, which
    # leaves its slews unpropagated here while sign-off still holds them to
    # the limit; they are read with the flow's constraints, in which it is
    # free.
    read_sdc $::env(PROJECT_SDC)
    set_propagated_clock [all_clocks]
    set scan_slews [eco_scan_buffer_slews]
    set leaf_moves [eco_scan_leaves 0.6]
    set clock_moved [concat $clock_moved $leaf_moves [eco_fence_leaves] [eco_split_scan_buffers $scan_slews 0.6 0.3 150.0]]
    read_sdc $::env(ECO_FUNC_SDC)
    set_propagated_clock [all_clocks]
    if {[llength $clock_moved] == 0} {
        write_db $::env(ECO_DB_OUT)
        write_sdc $::env(ECO_SDC_OUT)
        set channel [open $::env(ECO_DONE) w]
        puts $channel "no clock leaf moved"
        close $channel
        exit
    }
}

# Slew and load misses are mended by resizing their drivers in place, so
# that the extracted wires stay valid and the timing seen here stays
# sign-off's. Buffering against the extracted parasitics was tried first:
# repair_design strung a dozen small buffers onto the 1.9 mm enable of the
# u_mat2 input registers, and setup fell from +0.860 to -2.130 ns.
proc eco_resize_drivers {round} {
    set file [file join $::env(REPORTS_DIR) eco_limits_$round.rpt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set drivers [dict create]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    close $channel
    set resized 0
    set stuck {}
    foreach name [dict keys $drivers] {
        set cell [get_cells $name]
        set ref [get_property $cell ref_name]
        set inst [sta::sta_to_db_inst $cell]
        # The scan enable tree is kept from the flow's repair, but its buffers
        # may be resized here: its leaves left 42 scan enable pins of the
        # noise and state memories' registers at up to 0.93 ns at ss.
        set scan_tree [regexp {^scan_en_(root|(top|mid|trunk|leaf)_[0-9]+)(_split_[0-9]+)*$} $name]
        if {$inst eq "NULL" || ([$inst isDoNotTouch] && !$scan_tree)} {
            lappend stuck $name
            continue
        }
        # A register that a fence locked next to its macro pin keeps its
        # size: resized, it had no room there, and legalization moved a
        # noise memory capture register 280 um from its read pin (66 fF on
        # the pin against 27.56, trial closure-2).
        if {[$inst getPlacementStatus] eq "LOCKED" && [$inst getGroup] ne "NULL"} {
            lappend stuck $name
            continue
        }
        if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $ref -> family drive]} {
            lappend stuck $name
            continue
        }
        set best ""
        set best_drive $drive
        foreach lib_cell [get_lib_cells -quiet */${family}_*] {
            set candidate [get_name $lib_cell]
            if {![regexp "^${family}_(\[0-9\]+)\$" $candidate -> size]} {
                continue
            }
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $candidate]} {
                    set barred 1
                }
            }
            if {!$barred && $size > $best_drive} {
                set best $lib_cell
                set best_drive $size
            }
        }
        if {$best eq ""} {
            lappend stuck $name
            continue
        }
        if {$scan_tree} {
            unset_dont_touch $cell
            replace_cell $cell $best
            set_dont_touch $cell
        } else {
            replace_cell $cell $best
        }
        incr resized
    }
    utl::info FLW 933 "round $round: [dict size $drivers] drivers of slew or load misses, $resized resized, [llength $stuck] without a larger size"
    return $resized
}
# The resize pass runs on the extraction of the repair pass's routing. It
# resizes drivers, cuts long detoured nets by buffers along their routes
# (eco_route_buffers) and repairs setup and hold, and buffers nothing else:
# the repair pass's own buffers and reroutes, in the crowded channels beside
# the macros, left 68 slew misses at ss after its routing (trial gate9).
if {$::env(ECO_PASS) in {repair resize}} {
    # slew and load misses read with the flow's constraints, as above
    read_sdc $::env(PROJECT_SDC)
    set_propagated_clock [all_clocks]

    # Sign-off's extraction reads up to 18% more slew than this one on long
    # nets, and 20 scan enable pins of the u_mat2 registers failed there at
    # 0.750 to 0.757 ns (trees-9), so drivers are resized against 0.64 ns.
    set_max_transition 0.64 [current_design]
    for {set round 1} {$round <= 2} {incr round} {
        if {[eco_resize_drivers $round] == 0} {
            break
        }
    }
    if {$::env(ECO_PASS) eq "repair"} {
        set file [file join $::env(REPORTS_DIR) eco_limits_far.rpt]
        report_check_types -max_slew -max_capacitance -violators > $file
        set clock_moved [concat $clock_moved [eco_buffer_far_loads $file 150.0 450.0 0.5]]
    }
    if {$::env(ECO_PASS) eq "resize"} {
        set file [file join $::env(REPORTS_DIR) eco_limits_route.rpt]
        report_check_types -max_slew -violators > $file
        set clock_moved [concat $clock_moved [eco_route_buffers $file 1000.0 600.0]]
    }
    read_sdc $::env(PROJECT_SDC)
    set_propagated_clock [all_clocks]
    eco_summary "after resizing and buffering, flow constraints"

    # A miss driven by a delay cell, which has no larger size, gets a buf_16
    # next to it that drives all of the net's loads, so that the buffer drives
    # the long wire and the delay cell keeps its hold delay. An SRAM output over
    # its load limit gets a buf_4 at its pin in the same way. Splitting the nets
    # of strong drivers half way to their loads was tried as well: legalization
    # moved the buffers off the line between macros, and the misses rose from
    # 27 to 61 after extraction.
    proc eco_split_nets {} {
        set file [file join $::env(REPORTS_DIR) eco_limits_split.rpt]
        report_check_types -max_slew -max_capacitance -violators > $file
        set channel [open $file]
        set nets [dict create]
        while {[gets $channel line] >= 0} {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 0} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] != 0} {
                dict set nets [get_full_name $net] $net
            }
        }
        close $channel
        set buffer_cell [get_lib_cells */sky130_fd_sc_hd__buf_16]
        set pin_buffer_cell [get_lib_cells */sky130_fd_sc_hd__buf_4]
        set split 0
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        foreach name [dict keys $nets] {
            set net [dict get $nets $name]
            set db_net [sta::sta_to_db_net $net]
            if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} {
                continue
            }
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} {
                continue
            }
            set driver [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
            set cell $buffer_cell
            set share 0.1
            if {[[$driver getMaster] isBlock]} {
                # an SRAM read net over the macro's load limit: a small buffer at
                # the pin takes the whole net (R6)
                set cell $pin_buffer_cell
                set share 0.02
            } elseif {![regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)$} [[$driver getMaster] getName] -> family drive]} {
                continue
            } elseif {![regexp {^(dlygate|dlymetal|clkdlybuf)} $family]} {
                continue
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] == 0} {
                continue
            }
            set cx 0.0
            set cy 0.0
            foreach load $loads {
                set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
                set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
            set cx [expr {$cx / [llength $loads]}]
            set cy [expr {$cy / [llength $loads]}]
            set box [$driver getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set x [expr {$dx + $share * ($cx - $dx)}]
            set y [expr {$dy + $share * ($cy - $dy)}]
            set sinks [lmap load $loads {sta::sta_to_db_pin $load}]
            set group [eco_common_group $sinks]
            insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
                -buffer_name eco_split -net_name eco_split
            # on a free stretch, in the loads' fence if they share one: left
            # to legalization, a buffer at a noise memory read pin went
            # 145 um away (36 fF on the pin, trial closure-3)
            set buffer [net_driver [[lindex $sinks 0] getNet]]
            if {$group ne "NULL"} {
                $group addInst $buffer
            }
            eco_take_spot $buffer [expr {$x * $dbu}] [expr {$y * $dbu}]
            incr split
        }
        utl::info FLW 934 "$split nets of delay cells or SRAM outputs with a slew or load miss split by a buffer"
    }
    if {$::env(ECO_PASS) eq "repair"} {
        eco_split_nets
        eco_summary "after splitting, flow constraints"
    }

    # Setup is repaired against the functional constraints on the extracted
    # wires, by sizing and buffering only: a swapped pin, a removed buffer or
    # a copied gate changes nets whose cells stay as they were, and those
    # nets would keep their old wires. The gated value chains and macro
    # clocks left 0.23 to 1.43 ns of setup misses on the CORDIC steps after
    # routing, which repair before routing did not see (gate5, gate6).
    read_sdc $::env(ECO_FUNC_SDC)
    set_propagated_clock [all_clocks]
    # The margin covers sign-off's extraction, which read the worst slack
    # 0.1 ns below this one on the same layout (trial rc2-4).
    if {[sta::worst_slack_cmd max] < 0.15e-9} {
        repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_pin_swap -skip_buffer_removal \
            -skip_gate_cloning -skip_remap
    }
    eco_summary "after setup repair, functional constraints"

    # Hold is judged with the flow's constraints, shift paths included, and
    # repaired where it is under the margin, which covers sign-off's
    # extraction: with repair only below zero, sign-off read -0.049 ns at ss
    # where this read +0.001 ns (trial rc2-6).
    read_sdc $::env(PROJECT_SDC)
    set_propagated_clock [all_clocks]
    if {[sta::worst_slack_cmd min] < $::env(ECO_HOLD_MARGIN) * 1e-9} {
        unset_dont_use $::env(HOLD_REPAIR_CELLS)
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
        set_dont_use $::env(HOLD_REPAIR_CELLS)
    }
}
write_sdc $::env(ECO_SDC_OUT)

# new cells that serve only a fence's members join that fence, as in the
# flow's own stages
source [file join [file dirname [info script]] macro_fences.tcl]
# The resize pass adds only buffers along detoured routes, each on a free
# stretch, and the fence rule applied again would take the repair pass's
# repeaters, kept out of the fences, back into them.
if {$::env(ECO_PASS) ne "resize"} {
    update_fences
}

# A cell put on a free stretch keeps the fence it was put in, or none: the
# fence rule takes in every repeater ahead of a macro input, and took the
# repeaters of a long scan mode net into the fence of u_mat0 up to 1,200 um
# from it (trial closure-5).
set spotted [dict create]
foreach entry $::eco_spotted {
    lassign $entry inst group
    dict set spotted $inst $group
}
dict for {inst group} $spotted {
    set now [$inst getGroup]
    if {$now ne "NULL" && [$now getName] ne $group} {
        $now removeInst $inst
        utl::info FLW 973 "[$inst getName] kept out of [$now getName]"
    }
}

# A cell that this pass neither added nor resized keeps out of the fences
# if it was out: the fence rule took the clock pass's trunk buffers, beside
# their drivers outside the fences, into the fences of their leaves, and
# the region check failed (trial gate22).
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [$inst getGroup]
    if {$now eq "NULL" || ![dict exists $before $name] || [dict exists $spotted $inst]
            || [dict get $fence_before $name] ne ""
            || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    $now removeInst $inst
    utl::info FLW 994 "[$inst getName] kept out of [$now getName]"
}

# new, resized and moved cells move; every other placed cell is held
set changed [dict create]
foreach name $clock_moved {
    dict set changed $name 1
}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed $name]} {
        continue
    }
    if {![dict exists $before $name]} {
        dict set changed $name 1
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# The detailed router's antenna diodes can land in the gap that a tie cell
# keeps clear, which fails the placement check. Such a diode moves with the
# changed cells, and its net is routed again.
set site [[lindex [$block getRows] 0] getSpacing]
set tie_spans [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set box [$inst getBBox]
        dict lappend tie_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach inst $held {
    if {![string match sky130_fd_sc_hd__diode* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $tie_spans [$box yMin]]} {
        continue
    }
    foreach span [dict get $tie_spans [$box yMin]] {
        lassign $span tie_left tie_right
        if {[$box xMax] > $tie_left - $site && [$box xMin] < $tie_right + $site} {
            $inst setPlacementStatus PLACED
            dict set changed [$inst getName] 1
            utl::info FLW 936 "diode [$inst getName] leaves the gap beside a tie cell"
            break
        }
    }
}

# a resized cell that a fence had locked must still move off its neighbours
foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] in {LOCKED FIRM}} {
        $inst setPlacementStatus PLACED
    }
}
set aims [dict create]
foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set aims $name [$inst getLocation]
    }
}
# Cells on free stretches are held while the rest is legalized, and then
# checked: left movable, chain repeaters on free stretches were taken back
# next to their loads, up to 1,254 um (trial closure-4).
foreach entry $::eco_spotted {
    [lindex $entry 0] setPlacementStatus LOCKED
}
detailed_placement
foreach entry $::eco_spotted {
    [lindex $entry 0] setPlacementStatus PLACED
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
# what legalization moved far from where the ECO put it
set dbu [$block getDbUnitsPerMicron]
dict for {name aim} $aims {
    lassign $aim x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    if {$distance > 20.0} {
        utl::warn FLW 971 [format "%s moved %.1f um by legalization" $name $distance]
    }
}
check_placement -verbose

# nets with a new, resized or moved pin are routed again
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $changed $name]} {
        set box [$inst getBBox]
        lassign [dict get $before $name] master x y
        if {$x == [$box xMin] && $y == [$box yMin]} {
            continue
        }
        incr moved
    }
    dict set changed $name 1
}
set rerouted 0
foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
utl::info FLW 931 "[dict size $changed] cells new, resized or moved ($moved moved by legalization); $rerouted nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -droute_time_limit 600]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# A few violations in one crowded spot beside the state memory kept the
# router at work through restarts for over 20 minutes (gate4). The route is
# held to 10 minutes, and the nets of any violation left lose their wires
# and are routed again, up to three rounds.
proc eco_violation_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict set nets $name 1
                }
            }
        }
    }
    close $channel
    return [dict keys $nets]
}
set mend_rounds 0
set violation_nets [eco_violation_nets $::env(REPORTS_DIR)/5_eco_drc.rpt]
while {[llength $violation_nets] > 0 && $mend_rounds < 3} {
    incr mend_rounds
    global_route -start_incremental
    foreach name $violation_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    utl::info FLW 985 "round $mend_rounds: [llength $violation_nets] nets of the route's violations routed again"
    detailed_route {*}$route_args
    set violation_nets [eco_violation_nets $::env(REPORTS_DIR)/5_eco_drc.rpt]
}

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

foreach object $::eco_untouched {
    $object setDoNotTouch 1
}
filler_placement $::env(FILL_CELLS)

# The one-site rows that keep the empty row levels (flow/pdn_pins.tcl) lie
# where no strap reaches, and filler cells there were cut off from both
# supplies in sign-off's grid check (trial signoff-7a), so they are removed.
set stub_rows {}
foreach row [$block getRows] {
    if {[string match ROW_level_* [$row getName]]} {
        lappend stub_rows [$row getBBox]
    }
}
set fill_masters [dict create]
foreach name $::env(FILL_CELLS) {
    dict set fill_masters $name 1
}
set removed_fill 0
foreach inst [$block getInsts] {
    if {![dict exists $fill_masters [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach row $stub_rows {
        if {[$box xMin] < [$row xMax] && [$row xMin] < [$box xMax] &&
            [$box yMin] < [$row yMax] && [$row yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed_fill
            break
        }
    }
}
utl::info FLW 975 "$removed_fill filler cells taken off the one-site rows"
global_connect
check_placement

# The finished design is extracted again in the final report; here every
# net is estimated from its global route.
estimate_parasitics -global_routing
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
eco_summary "after the ECO, every net estimated from the global routes"

write_db $::env(ECO_DB_OUT)
set channel [open $::env(ECO_DONE) w]
puts $channel "[dict size $changed] cells changed, $rerouted nets routed again"
close $channel

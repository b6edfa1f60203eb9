source [file join [file dirname [info script]] macro_fences.tcl]
source [file join [file dirname [info script]] scan_tree.tcl]

# the scan enable tree's mid and top levels, legalized with the repair below
scan_enable_upper_levels

# Time with the tree: the constraints are read again with the tree built, so
# that port delays follow the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# clock buffers that serve only a fence's registers join that fence
update_fences

# Buffers of the clock trees. The scan enable tree is left as built: its
# buffers resized and split here cost 2.6 ns of setup at the finish stage
# on the enables of the SRAM input registers (trees-8), and its upper
# levels alone 0.95 ns (trees-9), against the same flow without the repair
# (trees-10).
proc tree_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {__clk(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            continue
        }
        set output [lindex [signal_iterms $inst output] 0]
        if {$output ne "" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend drivers $inst
        }
    }
    return $drivers
}

# slews in the constraints' unit, ns
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

proc largest_size {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z]+)_([0-9]+)$} [$master getName] -> family size]} {
        return $master
    }
    set best $master
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $lib_cell]
        if {![regexp "^${family}_(\[0-9\]+)\$" $name -> candidate] || $candidate <= $size} {
            continue
        }
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            set best [[ord::get_db] findMaster $name]
            set size $candidate
        }
    }
    return $best
}

# Split the loads of a driver into parts along the longer side of their
# box, each driven by a copy of the driver on the same input net, so that
# the branch keeps its depth and its delay.
proc split_loads {driver parts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set input [lindex [signal_iterms $driver input] 0]
    set output [lindex [signal_iterms $driver output] 0]
    set net [$output getNet]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [location [$iterm getInst]] x y
        lappend loads [list $x $y $iterm]
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set loads [lsort -real -index $axis $loads]
    set parts [expr {min($parts, [llength $loads])}]

    # cut at the widest gaps along that side, so that far loads get a copy
    # of their own
    set gaps {}
    for {set index 1} {$index < [llength $loads]} {incr index} {
        set step [expr {[lindex $loads $index $axis] - [lindex $loads [expr {$index - 1}] $axis]}]
        lappend gaps [list $step $index]
    }
    set cuts [lsort -integer [lmap gap [lrange [lsort -real -decreasing -index 0 $gaps] 0 [expr {$parts - 2}]] {lindex $gap 1}]]
    set groups {}
    set first 0
    foreach cut [concat $cuts [llength $loads]] {
        lappend groups [lrange $loads $first [expr {$cut - 1}]]
        set first $cut
    }

    set master [$driver getMaster]
    set input_pin [[$input getMTerm] getName]
    set output_pin [[$output getMTerm] getName]
    set copies {}
    foreach members [lrange $groups 1 end] {
        set name "[$driver getName]_split_[incr ::tree_copies]"
        set copy_net [odb::dbNet_create $block "${name}_net"]
        $copy_net setSigType [$net getSigType]
        set copy [odb::dbInst_create $block $master $name]
        set input_net [$input getNet]
        set kept [$input_net isDoNotTouch]
        $input_net setDoNotTouch 0
        [$copy findITerm $input_pin] connect $input_net
        $input_net setDoNotTouch $kept
        [$copy findITerm $output_pin] connect $copy_net
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign $member x y iterm
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $copy_net
            $load setDoNotTouch $kept
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        $copy setLocation [expr {round($sum_x / [llength $members] * $dbu)}] [expr {round($sum_y / [llength $members] * $dbu)}]
        $copy setPlacementStatus PLACED
        lappend copies $copy $copy_net
    }
    # the driver moves to the middle of the loads it keeps
    set sum_x 0.0
    set sum_y 0.0
    set kept [lindex $groups 0]
    foreach member $kept {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    $driver setLocation [expr {round($sum_x / [llength $kept] * $dbu)}] [expr {round($sum_y / [llength $kept] * $dbu)}]
    $driver setPlacementStatus PLACED
    return $copies
}

proc fenced {insts} {
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Tree nets over their slew aim at ss on the placement estimate are mended
# by the largest size of the driver's cell, then by splitting its loads, or
# by moving a driver with one load next to it. Trunk nets, which drive only
# tree buffers, aim lower than leaf nets, because their wires through the
# channels extracted at up to 2.1 times the slew estimated after the tree
# (clknet_6_0_0 of signoff-5, 0.415 against 0.875 ns), and leaf nets at 1.35
# times.
proc repair_tree_slews {trunk_aim leaf_aim rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set drivers [tree_drivers]
        set tree [dict create]
        foreach driver $drivers {
            dict set tree $driver 1
        }
        set resized 0
        set split 0
        set moved 0
        set held 0
        set worst 0.0
        set over {}
        foreach driver $drivers {
            set output [lindex [signal_iterms $driver output] 0]
            set net [$output getNet]
            set loads [net_loads $net]
            set aim $trunk_aim
            foreach load $loads {
                if {![dict exists $tree $load]} {
                    set aim $leaf_aim
                }
            }
            set slew [worst_load_slew $net]
            set worst [expr {max($worst, $slew)}]
            if {$slew <= $aim} {
                continue
            }
            lappend over $driver
            set kept [$driver isDoNotTouch]
            $driver setDoNotTouch 0
            $net setDoNotTouch 0
            set master [largest_size [$driver getMaster]]
            if {$master ne [$driver getMaster]} {
                $driver swapMaster $master
                incr resized
            } elseif {[$driver getGroup] ne "NULL" || [fenced $loads]} {
                # more wires into a channel would overflow it
                incr held
            } elseif {[llength $loads] == 1} {
                # one load: the driver goes next to it
                $driver setLocation {*}[[lindex $loads 0] getLocation]
                $driver setPlacementStatus PLACED
                incr moved
            } else {
                set parts [expr {int(ceil($slew / $aim))}]
                foreach object [split_loads $driver $parts] {
                    $object setDoNotTouch $kept
                }
                incr split
            }
            $driver setDoNotTouch $kept
            $net setDoNotTouch $kept
        }
        utl::info FLW 946 [format "tree round %d: worst load slew %.3f ns, %d drivers resized, %d split, %d moved, %d at fences left" \
            $round $worst $resized $split $moved $held]
        if {$resized + $split + $moved == 0} {
            break
        }
        if {$round == $rounds} {
            foreach driver $over {
                utl::warn FLW 947 "[$driver getName] still drives loads over the aim"
            }
        }
        update_fences
        detailed_placement
    }
}

# tree repair
set ::tree_copies 0
repair_tree_slews 0.30 0.40 4

source [file join [file dirname [info script]] cts_ports.tcl]

# The tree builder balances a gate's branch against the rest only coarsely.
# The 65 output registers behind u_est_out/u_out_gate, a short branch, were
# clocked 0.41 ns before the core clock's mean after the tree and 0.55 ns
# at sign-off, over the 0.5 ns that port registers are held to (trials
# gate9 and gate14). A gate whose port registers are clocked more than
# 0.2 ns early on average gets clock buffers in front of it, one at a time
# and measured again, up to four.
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return "NULL"
        }
        if {[regexp {__s?dlclkp_[0-9]+$} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[lindex [signal_iterms $driver input] 0] getNet]
    }
    return "NULL"
}

proc early_gates {registers limit} {
    set means [register_means]
    set offsets [dict create]
    dict for {name inst} $registers {
        set gate [gate_of $inst]
        set found [clock_arrival $inst]
        if {$gate eq "NULL" || $found eq ""} {
            continue
        }
        lassign $found clock arrival
        dict lappend offsets [$gate getName] [expr {$arrival - [dict get $means $clock]}]
    }
    set early {}
    dict for {gate values} $offsets {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        if {$mean < -$limit} {
            lappend early $gate $mean
        }
    }
    return $early
}

proc delay_early_gates {limit rounds} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    set registers [port_registers]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set early [early_gates $registers $limit]
        if {[llength $early] == 0} {
            break
        }
        foreach {name offset} $early {
            set gate [$block findInst $name]
            set clock_pin [$gate findITerm CLK]
            set net [$clock_pin getNet]
            set buffer [odb::dbInst_create $block $master "${name}_delay_$round"]
            set delayed [odb::dbNet_create $block "${name}_delay_${round}_net"]
            $delayed setSigType CLOCK
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            $clock_pin disconnect
            [$buffer findITerm A] connect $net
            $net setDoNotTouch $kept
            [$buffer findITerm X] connect $delayed
            $clock_pin connect $delayed
            if {[$gate getGroup] ne "NULL"} {
                [$gate getGroup] addInst $buffer
            }
            $buffer setLocation {*}[$gate getLocation]
            $buffer setPlacementStatus PLACED
            incr added
            utl::info FLW 991 [format "clock gate %s: port registers %.3f ns before the mean, a clock buffer added in front" \
                $name [expr {-$offset}]]
        }
        global_connect
        detailed_placement
    }
    utl::info FLW 992 "$added clock buffers added in front of early gates"
}
delay_early_gates 0.2 4

# port registers as the tree leaves them
estimate_parasitics -placement
set port_registers [port_registers]
set port_skew_tree [port_skew_lines $port_registers]

# timing repair
repair_timing_helper -setup
unset_dont_use $::env(HOLD_REPAIR_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_REPAIR_CELLS)

# legalization
update_fences
snap_to_pins 5.0
detailed_placement
check_placement
estimate_parasitics -placement

# Port registers are measured here, not moved. Moving the one late register
# (u_mat2/addr0_q[7], +0.319 ns at ss) swung the margin after global routing
# from +0.103 to +0.732 ns and left shorts at u_mat2 in every routed trial.
write_port_skew_report $::env(REPORTS_DIR)/4_port_skew.rpt $port_skew_tree [port_skew_lines $port_registers]
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] macro_fences.tcl]

# Registers on port paths: those that a data input reaches and those that
# reach an output. Resets and test controls reach nearly every register and
# are left out by their fanout, but a scan input reaches only its chain's
# first register, which counts.
proc port_registers {} {
    set cells [get_fanin -to [all_outputs] -startpoints_only -only_cells]
    foreach port [all_inputs -no_clocks] {
        set reached [get_fanout -from $port -endpoints_only -only_cells]
        if {[llength $reached] <= 200} {
            set cells [concat $cells $reached]
        }
    }
    set registers [dict create]
    foreach cell $cells {
        if {[get_full_name $cell] eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {[regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} {
            continue
        }
        dict set registers [$inst getName] $inst
    }
    return $registers
}

proc clock_arrival {inst} {
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        return ""
    }
    return [list [get_name [lindex [get_property $pin clocks] 0]] $arrival]
}

# Mean clock arrival of every register of each clock, macros and clock
# gates left out. The port delays count from this mean, and it is the one
# that port registers are held to, not the mean of the port registers alone.
proc register_means {} {
    set sums [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst] || [regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set found [clock_arrival $inst]
        if {$found eq ""} {
            continue
        }
        lassign $found clock arrival
        dict incr sums "$clock,count"
        dict set sums "$clock,sum" [expr {[dict exists $sums "$clock,sum"] ? [dict get $sums "$clock,sum"] + $arrival : $arrival}]
    }
    set means [dict create]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {[dict exists $sums "$name,count"]} {
            dict set means $name [expr {[dict get $sums "$name,sum"] / [dict get $sums "$name,count"]}]
        }
    }
    return $means
}

# {clock {name arrival}} of the port registers
proc port_arrivals {registers} {
    set arrivals [dict create]
    dict for {name inst} $registers {
        set found [clock_arrival $inst]
        if {$found ne ""} {
            dict lappend arrivals [lindex $found 0] [list $name [lindex $found 1]]
        }
    }
    return $arrivals
}

# one line a clock: count, means, spread and the latest and earliest register
proc port_skew_lines {registers} {
    set means [register_means]
    set lines {}
    dict for {clock entries} [port_arrivals $registers] {
        set entries [lsort -real -index 1 $entries]
        set times [lmap entry $entries {lindex $entry 1}]
        set mean [dict get $means $clock]
        lassign [lindex $entries 0] early_name early
        lassign [lindex $entries end] late_name late
        lappend lines [format "%-10s %4d ports  mean %.3f (ports %.3f)  spread %.3f  late %+.3f %s  early %+.3f %s" \
            $clock [llength $entries] $mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [expr {$late - $early}] [expr {$late - $mean}] $late_name [expr {$early - $mean}] $early_name]
    }
    return $lines
}

# The first driver up a clock net that is no clock buffer or inverter: a
# clock gate, or the port on a free branch. A register moves only between
# leaves of one source, so that it keeps its gate.
proc tree_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "port:[$net getName]"
        }
        if {![regexp {__clk(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
            return "cell:[$driver getName]"
        }
        set net [[lindex [signal_iterms $driver input] 0] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of the tree: clock nets driven by a clock buffer that drive no
# other tree buffer. Each entry holds the mean clock arrival of its
# registers, which already counts its wire and load, its driver's centre
# and its source.
proc tree_leaves {} {
    set leaves [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]]} {
            continue
        }
        set times {}
        set leaf 1
        foreach load [net_loads $net] {
            if {[regexp {__clk(buf|inv)_[0-9]+$} [[$load getMaster] getName]]} {
                set leaf 0
                break
            }
            if {[is_register $load] && [$load findITerm CLK] ne "NULL"} {
                set found [clock_arrival $load]
                if {$found ne ""} {
                    lappend times [lindex $found 1]
                }
            }
        }
        if {!$leaf || [llength $times] == 0} {
            continue
        }
        dict set leaves [$net getName] [list $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            {*}[centre $driver] [tree_source $net]]
    }
    return $leaves
}

# worst setup slack at the register's inputs (capture) or at its output (launch)
proc register_slack {inst side} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {($side eq "capture" && [$iterm isInputSignal]) || ($side eq "launch" && [$iterm isOutputSignal])} {
            set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
            if {$value ne "" && $value ne "INF"} {
                set worst [expr {min($worst, $value)}]
            }
        }
    }
    return $worst
}

proc move_clock_pin {inst net} {
    set pin [$inst findITerm CLK]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $inst setDoNotTouch $held
}

proc measured_offset {inst mean} {
    estimate_parasitics -placement
    return [expr {[lindex [clock_arrival $inst] 1] - $mean}]
}

proc new_leaf {cell name input x y group} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clkbuf_$name"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$group ne "NULL"} {
        $group addInst $buffer
    }
    return $buffer
}

proc remove_leaf {buffer} {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Port registers clocked more than aim from their clock's mean are tried on
# nearby leaves of their own source that promise to bring them closer, each
# timed in place on fresh wire estimates, and then on a leaf of their own
# beside them: a late one on the net ahead of its leaf buffer, an early one
# behind it. The first place within aim is kept, else the best one if it
# gains 50 ps. A register is clocked earlier only where its capture slack
# pays for it, and later only where its launch slack does, both with the
# stage margin left over. Hold is left to the repair that follows. Returns
# a line for each register outside the aim.
proc balance_port_registers {registers aim reach margin leaf_cell tries} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set means [register_means]
    set leaves [tree_leaves]
    set moves {}
    set left {}
    dict for {clock entries} [port_arrivals $registers] {
        set mean [dict get $means $clock]
        foreach entry $entries {
            lassign $entry name arrival
            set offset [expr {$arrival - $mean}]
            if {abs($offset) <= $aim} {
                continue
            }
            set inst [dict get $registers $name]
            set own [[$inst findITerm CLK] getNet]
            set source [tree_source $own]
            set slack [register_slack $inst [expr {$offset > 0 ? "capture" : "launch"}]]
            lassign [centre $inst] x y

            # leaves that promise to bring it closer, best first, a
            # picosecond charged for each micron of new wire
            set candidates {}
            dict for {leaf_name leaf} $leaves {
                lassign $leaf net leaf_arrival leaf_x leaf_y leaf_source
                set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
                set promise [expr {abs($leaf_arrival - $mean)}]
                if {$leaf_source ne $source || $net eq $own || $distance > $reach ||
                    $promise > abs($offset) - 0.05 || abs($leaf_arrival - $arrival) > $slack - $margin} {
                    continue
                }
                lappend candidates [list $net $distance [expr {$promise + 0.001 * $distance}]]
            }
            set candidates [lrange [lsort -real -index 2 $candidates] 0 [expr {$tries - 1}]]

            # each timed in place, the first within aim kept, else the best
            set kept ""
            set best ""
            set best_offset $offset
            foreach candidate $candidates {
                lassign $candidate net distance
                move_clock_pin $inst $net
                set after [measured_offset $inst $mean]
                if {abs($after) < abs($best_offset) && abs($after - $offset) <= $slack - $margin} {
                    set best [list $net [format "hung on %s, %.0f um away" [$net getName] $distance]]
                    set best_offset $after
                    if {abs($after) <= $aim} {
                        break
                    }
                }
            }

            # A leaf of its own beside it. Hung straight on the net ahead of
            # its leaf, u_mat2/addr0_q[7] would have taken a trunk's slew at
            # the end of a 325 um wire.
            set driver [net_driver $own]
            set buffer ""
            if {abs($best_offset) > $aim && $driver ne "NULL" && [regexp {__clkbuf_[0-9]+$} [[$driver getMaster] getName]]} {
                set from [expr {$offset > 0 ? [[lindex [signal_iterms $driver input] 0] getNet] : $own}]
                set buffer [new_leaf $leaf_cell "port_[incr ::port_skew_buffers]_$clock" $from $x $y [$inst getGroup]]
                move_clock_pin $inst [[$buffer findITerm X] getNet]
                set after [measured_offset $inst $mean]
                if {abs($after) < abs($best_offset) && abs($after - $offset) <= $slack - $margin} {
                    set best [list [[$buffer findITerm X] getNet] [format "a leaf of its own, %s, %s %s" [$buffer getName] \
                        [expr {$offset > 0 ? "ahead of" : "behind"}] [$driver getName]]]
                    set best_offset $after
                } else {
                    move_clock_pin $inst $own
                    remove_leaf $buffer
                    set buffer ""
                }
            }

            # kept where it gains at least 50 ps
            if {$best ne "" && abs($offset) - abs($best_offset) >= 0.05} {
                move_clock_pin $inst [lindex $best 0]
                set kept [lindex $best 1]
                set after [measured_offset $inst $mean]
            } else {
                move_clock_pin $inst $own
            }
            if {$buffer ne "" && ($kept eq "" || [lindex $best 0] ne [[$buffer findITerm X] getNet])} {
                remove_leaf $buffer
            }
            if {$kept eq ""} {
                lappend moves [format "%s at %+.3f ns: left, %d leaves tried, %.3f ns of slack" \
                    $name $offset [llength $candidates] $slack]
                continue
            }
            lappend left $own
            lappend moves [format "%s at %+.3f ns: %s, now at %+.3f ns" $name $offset $kept $after]
        }
    }

    # leaf buffers that the moves left with no load go
    foreach net [lsort -unique $left] {
        set driver [net_driver $net]
        if {[llength [net_loads $net]] > 0 || $driver eq "NULL"} {
            continue
        }
        lappend moves "[$driver getName] left with no load, removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
    return $moves
}

proc write_port_skew_report {file tree before moves after} {
    set channel [open $file w]
    puts $channel "port registers against the mean clock arrival of all registers, ss, estimated wires"
    foreach title {"after the tree" "after repair and legalization" "moves" "end of the stage"} lines [list $tree $before $moves $after] {
        puts $channel "\n$title"
        foreach line $lines {
            puts $channel $line
        }
    }
    close $channel
}

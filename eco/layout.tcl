# Release 1.3's logic change on release 1.2's finished database: the error
# counts hold at 0xFFFF, and VERSION reads 0x00E4_0002. Every cell of the
# base stays where it is; the new cells go on the sites that filler cells
# held, and only the nets with a new or moved pin are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(ECO_FLOW_DIR)/place_setup.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# metal fill and filler cells off
set fills [$block getFills]
foreach fill $fills {
    odb::dbFill_destroy $fill
}
utl::info FLW 990 "[llength $fills] metal fill shapes removed"
remove_fillers

# The clock nets keep their wires: the router otherwise moved four of them
# near the new pins (trials eco1-a and eco1-b, with dont_touch on them and
# without), and the clock pins' slew has 0.5 ps of margin at the typical
# corner. While the ECO routes, each clock net is special, so that the
# routers take its wire as fixed and route round it.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend clock_nets $net
    }
}
proc eco_hold_clocks {hold} {
    foreach net $::clock_nets {
        if {$hold} {
            $net setSpecial
        } else {
            $net clearSpecial
        }
    }
}
eco_hold_clocks 1
utl::info FLW 989 "[llength $clock_nets] clock nets held"
global_route -start_incremental

set new_cells {}
set lost_nets {}
proc eco_cell {name master connections} {
    global db block new_cells
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend new_cells $inst
    return $inst
}

proc eco_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

proc eco_register {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 991 "register $name not found"
    }
    return $inst
}

proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 992 "[$inst getName]/$pin is not connected"
    }
    return $net
}

if {$::env(ECO_PASS) eq "logic"} {
    # error counts
    # Each count holds once its all-ones term is set. The term is formed from
    # the count alone, and the enable keeps its gates and pins. DROPPED's
    # enable comes from a register early in the cycle, so each bit's next
    # state is ORed with the term. FRAMING's enable (frame discard) comes late
    # from the probe inputs and runs through the count's carry chain, where
    # one more gate lengthened the setup arcs of probe_valid and probe_last by
    # 0.58 ns at ss (trial eco1-i). There the term instead clears bit 0 of the
    # count where the chain reads it, so that no carry reaches bits 1 to 15,
    # and only bit 0's next state, off the late path, is ORed with the term.
    proc eco_reaches {cell} {
        # registers and pins in the combinational fan-out of a cell
        set found {}
        set seen [dict create]
        set queue [list $cell]
        while {[llength $queue] > 0} {
            set inst [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set next [$load getInst]
                    if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
                        lappend found "[string map {\\ {}} [$next getName]]/[[$load getMTerm] getName]"
                    } elseif {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend queue $next
                    }
                }
            }
        }
        return $found
    }

    set full_nets [dict create]
    foreach counter {framing_errors estimates_dropped} {
        set ones_inputs {}
        for {set group 0} {$group < 4} {incr group} {
            set connections {}
            foreach pin {A B C D} offset {0 1 2 3} {
                set bit [expr {4 * $group + $offset}]
                set register [eco_register "u_cfg_regs/${counter}\[$bit\]\$_DFFE_PN0P_"]
                lappend connections $pin [eco_pin_net $register Q]
            }
            set net [eco_net "u_cfg_regs/eco1_${counter}_ones_$group"]
            eco_cell "u_cfg_regs/eco1_${counter}_ones_gate_$group" and4_1 [concat $connections [list X $net]]
            lappend ones_inputs $net
        }
        set full [eco_net "u_cfg_regs/eco1_${counter}_full"]
        set full_master [expr {$counter eq "framing_errors" ? "and4_1" : "and4_4"}]
        eco_cell "u_cfg_regs/eco1_${counter}_full_gate" $full_master [list A [lindex $ones_inputs 0] \
            B [lindex $ones_inputs 1] C [lindex $ones_inputs 2] D [lindex $ones_inputs 3] X $full]

        set first_bit [expr {$counter eq "framing_errors" ? 1 : 16}]
        if {$counter eq "framing_errors"} {
            # bit 0 as the carry chain reads it, cleared by the all-ones term
            set register [eco_register "u_cfg_regs/${counter}\[0\]\$_DFFE_PN0P_"]
            set low [eco_pin_net $register Q]
            set chain_pins {}
            foreach load [$low getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || $inst eq $register || [[$inst getMaster] isSequential]} {
                    continue
                }
                set ends [eco_reaches $inst]
                set upper 0
                set other 0
                foreach end $ends {
                    if {[regexp "^u_cfg_regs/${counter}\\\[(\\d+)\\\]\\\$_DFFE_PN0P_/D\$" $end -> bit] && $bit >= 1} {
                        incr upper
                    } else {
                        incr other
                    }
                }
                if {$upper > 0 && $other > 0} {
                    utl::error FLW 1010 "[$inst getName] feeds bits 1 to 15 of $counter and also $ends"
                }
                if {$upper > 0} {
                    lappend chain_pins $load
                }
            }
            if {[llength $chain_pins] == 0} {
                utl::error FLW 1011 "no gate of the carry chain of $counter reads bit 0"
            }
            set cleared [eco_net "u_cfg_regs/eco1_${counter}_chain_low"]
            eco_cell "u_cfg_regs/eco1_${counter}_chain_low_gate" and2b_1 [list A_N $full B $low X $cleared]
            foreach load $chain_pins {
                utl::info FLW 1012 "[[$load getInst] getName]/[[$load getMTerm] getName] reads bit 0 of $counter cleared"
                lappend lost_nets $low
                $load disconnect
                $load connect $cleared
            }
            set held_bits {0}
        } else {
            set held_bits {}
            for {set bit 0} {$bit < 16} {incr bit} {
                lappend held_bits $bit
            }
        }

        foreach bit $held_bits {
            set register [eco_register "u_cfg_regs/${counter}\[$bit\]\$_DFFE_PN0P_"]
            set next [eco_pin_net $register D]
            set held [eco_net "u_cfg_regs/eco1_${counter}_held\[$bit\]"]
            lappend lost_nets $next
            [$register findITerm D] disconnect
            [$register findITerm D] connect $held
            eco_cell "u_cfg_regs/eco1_${counter}_hold_$bit" or2_1 [list A $next B $full X $held]
        }
    }

    # VERSION
    # The read data of the register block is combinational and is captured in
    # the host path. Its bits 0 and 1 are found by the port map of the
    # synthesized netlist, whose top-level net names the layout keeps. At
    # offset 7 bit 0 is forced low and bit 1 high.
    set channel [open $::env(ECO_SYNTH_NETLIST)]
    set netlist [read $channel]
    close $channel
    if {![regexp {cfg_regs u_cfg_regs \((.*?)\);} $netlist -> ports] ||
        ![regexp {\.host_rdata\(\{([^\}]*)\}\)} $ports -> bus]} {
        utl::error FLW 993 "no port map of u_cfg_regs.host_rdata in $::env(ECO_SYNTH_NETLIST)"
    }
    set read_bits [lreverse [split [string map {" " "" "\\" "" "\n" ""} $bus] ,]]
    if {[llength $read_bits] != 32} {
        utl::error FLW 994 "u_cfg_regs.host_rdata has [llength $read_bits] bits"
    }

    # Each offset bit is taken from the copy of its register's output that
    # the register block's own gates read, through the buffers and
    # inverters of the host path, with its polarity. Taken from the
    # registers themselves, one of which lies 450 um south, the new wires
    # moved the fabric clock's arcs by up to 7 ps (trial eco1-l).
    proc eco_offset_copy {register} {
        set best {}
        set best_count -1
        set queue [list [list [eco_pin_net $register Q] 0]]
        set seen [dict create]
        while {[llength $queue] > 0} {
            lassign [lindex $queue 0] net inverted
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set count 0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match u_cfg_regs/* [$inst getName]]} {
                    incr count
                } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master -> kind]} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            set flip [expr {[string match *inv $kind] ? !$inverted : $inverted}]
                            lappend queue [list [$iterm getNet] $flip]
                        }
                    }
                }
            }
            if {$count > $best_count} {
                set best [list $net $inverted]
                set best_count $count
            }
        }
        if {$best_count <= 0} {
            utl::error FLW 1013 "no copy of [$register getName] reaches u_cfg_regs"
        }
        return $best
    }

    # Offset 7 is offset bit 3 low and bits 2 to 0 high (address bits 5 to
    # 2). A literal that a copy gives inverted takes an inverted input of
    # the decode gate, and the gate is chosen by their count.
    set plain {}
    set inverted_inputs {}
    foreach bit {5 4 3 2} want {0 1 1 1} {
        lassign [eco_offset_copy [eco_register "u_mem_host/addr_q\[$bit\]\$_DFFE_PN0P_"]] net inverted
        utl::info FLW 1014 "offset bit [expr {$bit - 2}] from [$net getName][expr {$inverted ? ", inverted" : ""}]"
        if {$want ^ $inverted} {
            lappend plain $net
        } else {
            lappend inverted_inputs $net
        }
    }
    set decode [dict get {0 {and4_2 {} {A B C D}} 1 {and4b_2 A_N {B C D}} 2 {and4bb_2 {A_N B_N} {C D}}
        3 {nor4b_2 {A B C} D_N} 4 {nor4_2 {A B C D} {}}} [llength $inverted_inputs]]
    lassign $decode decode_master inverted_pins plain_pins
    set connections {}
    foreach pin $inverted_pins net $inverted_inputs {
        lappend connections $pin $net
    }
    foreach pin $plain_pins net $plain {
        lappend connections $pin $net
    }
    set decode_output [expr {[string match nor* $decode_master] ? "Y" : "X"}]
    set version_read [eco_net "u_cfg_regs/eco1_version_read"]
    eco_cell "u_cfg_regs/eco1_version_decode" $decode_master [concat $connections [list $decode_output $version_read]]

    foreach bit {0 1} master {and2b_1 or2_1} pins {{A_N B} {B A}} {
        set old [$block findNet [lindex $read_bits $bit]]
        if {$old eq "NULL"} {
            utl::error FLW 995 "read data bit $bit ([lindex $read_bits $bit]) not found"
        }
        set driver [$old getFirstOutput]
        if {$driver eq "NULL" || ![string match u_cfg_regs/* [[$driver getInst] getName]]} {
            utl::error FLW 996 "[$old getName] is not driven from u_cfg_regs"
        }
        set loads {}
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set new [eco_net "u_cfg_regs/eco1_host_rdata\[$bit\]"]
        lappend lost_nets $old
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $new
        }
        eco_cell "u_cfg_regs/eco1_version_bit_$bit" $master [list [lindex $pins 0] $version_read \
            [lindex $pins 1] $old X $new]
    }
    utl::info FLW 997 "[llength $new_cells] cells added"

    # placement
    # Each new cell starts at the middle of the cells of the base that it
    # joins, the all-ones gates at the middle of the new cells that they
    # join, and the offset decode beside the offset registers that it reads,
    # so that one net, not four, crosses to the read data. All are then
    # legalized with every other cell locked. With the new cells counted in
    # everywhere, they drew each other together, and one OR gate 75 um from
    # its register and driver put 0.82 ns of slew on the driver at ss
    # (trial eco1-f).
    proc eco_middle {inst kind} {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set is_new [expr {[lsearch -exact $::new_cells [$other getInst]] >= 0}]
                if {[$other getInst] eq $inst || ($kind eq "base" && $is_new) || ($kind eq "new" && !$is_new) ||
                    ($kind eq "drivers" && ![$other isOutputSignal])} {
                    continue
                }
                set status [[$other getInst] getPlacementStatus]
                if {$status eq "NONE" || $status eq "UNPLACED"} {
                    continue
                }
                set box [[$other getInst] getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count == 0} {
            utl::error FLW 998 "[$inst getName] joins no placed cell"
        }
        return [list [expr {$x / $count}] [expr {$y / $count}]]
    }

    foreach inst $new_cells {
        set name [$inst getName]
        if {[string match *_full_gate $name]} {
            continue
        }
        set kind [expr {[string match *_version_decode $name] ? "drivers" : "base"}]
        lassign [eco_middle $inst $kind] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    foreach inst $new_cells {
        if {[string match *_full_gate [$inst getName]]} {
            lassign [eco_middle $inst new] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
} else {
    # Each pin that the last pass's check found over a slew, load or fanout
    # limit: a new cell that drives it is made one size stronger, and a
    # cell of the base gets a buffer after it, since the base's cells keep
    # their size and place. A timing miss stops the ECO, as nothing in the
    # change adds logic to a path that could fail.
    set channel [open $::env(ECO_MISSES)]
    set misses [lsearch -all -inline -not [split [read $channel] \n] ""]
    close $channel
    set done {}
    foreach miss $misses {
        lassign [split $miss \t] check pin
        if {$check ni {slew capacitance fanout}} {
            utl::error FLW 1005 "$check miss at $pin: the ECO repairs no timing"
        }
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 1006 "pin $pin not found"
        }
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [lsearch -exact $done [$net getName]] >= 0} {
            continue
        }
        lappend done [$net getName]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match u_cfg_regs/eco1_* [$inst getName]] && [regexp {^(.*_)(\d+)$} $master -> family size]} {
            set stronger [dict get {1 2 2 4 4 8} $size]
            if {[$db findMaster $family$stronger] eq "NULL"} {
                utl::error FLW 1007 "$master has no stronger size"
            }
            replace_cell [$inst getName] $family$stronger
            lappend new_cells $inst
            utl::info FLW 1008 "[$inst getName] from $master to $family$stronger for the $check at $pin"
        } else {
            set buffer [insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
                -buffer_name u_cfg_regs/eco1_repair -net_name u_cfg_regs/eco1_repair]
            lappend new_cells $buffer
            utl::info FLW 1009 "[$buffer getName] after [$inst getName] for the $check at $pin"
        }
    }
}

# The clock nets' wires on the lowest layers near the new cells are kept
# clear of them while they are legalized, so that the router has no need to
# move those wires to reach the new pins.
proc eco_clock_boxes {nets layers margin near distance} {
    set boxes {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous ""
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            set layer [[$decoder getLayer] getName]
            if {$op == $odb::dbWireDecoder_PATH} {
                set previous ""
                continue
            }
            if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT &&
                $op != $odb::dbWireDecoder_JUNCTION && $op != $odb::dbWireDecoder_SHORT &&
                $op != $odb::dbWireDecoder_VIA && $op != $odb::dbWireDecoder_TECH_VIA} {
                continue
            }
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous eq ""} {
                set previous $point
            }
            if {[lsearch -exact $layers $layer] >= 0} {
                lassign $previous ax ay
                lassign $point bx by
                set box [list [expr {min($ax, $bx) - $margin}] [expr {min($ay, $by) - $margin}] \
                    [expr {max($ax, $bx) + $margin}] [expr {max($ay, $by) + $margin}]]
                foreach target $near {
                    lassign $target tx ty
                    if {$tx > [lindex $box 0] - $distance && $tx < [lindex $box 2] + $distance &&
                        $ty > [lindex $box 1] - $distance && $ty < [lindex $box 3] + $distance} {
                        lappend boxes $box
                        break
                    }
                }
            }
            set previous $point
        }
    }
    return $boxes
}
set targets {}
foreach inst $new_cells {
    lappend targets [$inst getLocation]
}
set blockages {}
foreach box [eco_clock_boxes $clock_nets {li1 met1 met2} [expr {round(0.7 * $dbu)}] $targets [expr {60 * $dbu}]] {
    lappend blockages [odb::dbBlockage_create $block {*}$box]
}
utl::info FLW 988 "[llength $blockages] clock wire stretches kept clear of the new cells"

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} {
        continue
    }
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    utl::info FLW 999 [format "%s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# routing
# Nets that lost a pin or whose driver moved lose their wires, as do all
# nets of a cell that a repair resized or moved. A net that only gained a
# load keeps its wire and gets a branch: routed anew, the count and offset
# outputs that the new gates read ran beside clock wires, added up to
# 5.7 fF to a clock net and moved 15 arcs of the views at ss by over 2%
# (trials eco1-m and eco1-o), against 5 when they keep their wires
# (trial eco1-q).
set rerouted {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[lsearch -exact $rerouted [$net getName]] < 0} {
            lappend rerouted [$net getName]
        }
        set wire [$net getWire]
        set driver [$net getFirstOutput]
        set gained [expr {$::env(ECO_PASS) eq "logic" && [lsearch -exact $lost_nets $net] < 0 &&
                          $driver ne "NULL" && [lsearch -exact $new_cells [$driver getInst]] < 0}]
        if {$wire ne "NULL" && !$gained} {
            odb::dbWire_destroy $wire
        }
    }
}
utl::info FLW 1000 "[llength $rerouted] nets to route"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1 -droute_time_limit 600]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
# Antennas are cured below, as a step of their own.
detailed_route {*}$route_args -skip_antennas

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

# nets of any violation left are routed again, up to three rounds
set rounds 0
set violation_nets [eco_violation_nets $::env(REPORTS_DIR)/eco1_drc.rpt]
while {[llength $violation_nets] > 0 && $rounds < 3} {
    incr rounds
    global_route -start_incremental
    foreach name $violation_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    utl::info FLW 1001 "round $rounds: [llength $violation_nets] nets of the route's violations routed again"
    detailed_route {*}$route_args -skip_antennas
    set violation_nets [eco_violation_nets $::env(REPORTS_DIR)/eco1_drc.rpt]
}
if {[llength $violation_nets] > 0} {
    utl::error FLW 1002 "[llength $violation_nets] nets still have routing violations"
}

# the whole design checked with the clock nets ordinary again
proc eco_check_routing {} {
    eco_hold_clocks 0
    detailed_route {*}$::route_args -check_only
    if {[llength [eco_violation_nets $::env(REPORTS_DIR)/eco1_drc.rpt]] > 0} {
        utl::error FLW 1004 "routing violations in the check of the whole design"
    }
}
eco_check_routing

# antennas, with the clock nets held again while the cure is routed
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    eco_hold_clocks 1
    repair_antennas
    detailed_route {*}$route_args -skip_antennas
    eco_check_routing
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log


# filler cells
filler_placement $::env(FILL_CELLS)

# The one-site rows that keep the empty row levels lie where no strap
# reaches, and filler cells there were cut off from both supplies in
# sign-off's grid check (trial signoff-7a), so they are removed, as the
# base's ECO does.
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
utl::info FLW 1003 "$removed_fill filler cells taken off the one-site rows"
global_connect
check_placement -verbose

write_db $::env(ECO_DB_OUT)

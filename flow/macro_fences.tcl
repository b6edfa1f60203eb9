proc macro_insts {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc macro_of_unit {unit} {
    foreach inst [macro_insts] {
        if {[regexp "^${unit}\[./\]u_macro$" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 910 "no macro found for $unit"
}

proc unit_of_macro {inst} {
    regsub {[./]u_macro$} [$inst getName] {} unit
    return $unit
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [$master isSequential]
}

proc signal_iterms {inst io} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {$io eq "input" && [$iterm isInputSignal]} {
            lappend result $iterm
        } elseif {$io eq "output" && [$iterm isOutputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

proc is_repeater {inst} {
    return [regexp {__(clk)?(buf|bufbuf|inv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_scan_data {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SCD"}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# functional loads: scan data inputs left out
proc data_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_scan_data $iterm]} {
            lappend loads [$iterm getInst]
        }
    }
    return $loads
}

# driver of a net, looking back through repeaters
proc source_driver {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_repeater $driver]} {
            return $driver
        }
        set net [[lindex [signal_iterms $driver input] 0] getNet]
    }
    return "NULL"
}

# cells that drive a macro input, back to and including the input register
proc walk_driver {net macro depth members_name} {
    upvar 1 $members_name members
    if {$depth > 40 || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
        return
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
        return
    }
    # Logic is taken in up to four cells back, repeaters as far as they go:
    # repair strings a dozen or more onto a long macro net, and one left
    # outside the fence is legalized wherever the blocked gaps leave room.
    if {$depth > 4 && ![is_repeater $driver]} {
        return
    }
    if {[is_register $driver]} {
        dict set members [$driver getName] $driver
        return
    }
    if {![is_repeater $driver]} {
        foreach load [data_loads $net] {
            if {$load ne $macro && ![dict exists $members [$load getName]]} {
                return
            }
        }
    }
    dict set members [$driver getName] $driver
    foreach iterm [signal_iterms $driver input] {
        walk_driver [$iterm getNet] $macro [expr {$depth + 1}] members
    }
}

# capture registers, with any buffers between them and the macro
proc walk_loads {net depth members_name} {
    upvar 1 $members_name members
    if {$depth > 40} {
        return
    }
    foreach load [net_loads $net] {
        if {[[$load getMaster] isBlock]} {
            continue
        }
        if {[is_register $load]} {
            dict set members [$load getName] $load
        } elseif {[is_repeater $load]} {
            dict set members [$load getName] $load
            foreach iterm [signal_iterms $load output] {
                walk_loads [$iterm getNet] [expr {$depth + 1}] members
            }
        }
    }
}

proc fence_members {macro} {
    set members [dict create]
    foreach iterm [signal_iterms $macro input] {
        walk_driver [$iterm getNet] $macro 0 members
    }
    foreach iterm [signal_iterms $macro output] {
        walk_loads [$iterm getNet] 0 members
    }

    # hold multiplexers that feed an input register from its own output
    foreach name [dict keys $members] {
        set inst [dict get $members $name]
        if {![is_register $inst]} {
            continue
        }
        foreach iterm [signal_iterms $inst input] {
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "NULL" || [is_register $driver] || [dict exists $members [$driver getName]]} {
                continue
            }
            set feeds_back 0
            foreach input [signal_iterms $driver input] {
                if {[source_driver [$input getNet]] eq $inst} {
                    set feeds_back 1
                }
            }
            if {$feeds_back && [llength [data_loads [$iterm getNet]]] == 1} {
                dict set members [$driver getName] $driver
            }
        }
    }
    return [dict values $members]
}

# A buffer or delay cell that only links members of one fence, such as a
# hold buffer on the scan path between two capture registers, joins that
# fence. Left outside, it drew both wires out of the channel and back.
proc fence_links {group} {
    set added 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach member [$group getInsts] {
            foreach iterm [signal_iterms $member output] {
                foreach load [net_loads [$iterm getNet]] {
                    if {[$load getGroup] ne "NULL" || !([is_repeater $load] || [is_delay $load])} {
                        continue
                    }
                    set inside 1
                    foreach output [signal_iterms $load output] {
                        foreach next [net_loads [$output getNet]] {
                            if {[$next getGroup] ne $group} {
                                set inside 0
                            }
                        }
                    }
                    if {$inside} {
                        $group addInst $load
                        incr added
                        set changed 1
                    }
                }
            }
        }
    }
    return $added
}

proc is_delay {inst} {
    return [regexp {__(dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

# A clock buffer or inverter of the tree that drives only one fence's cells
# and its macro joins that fence too. Only clock nets count: repair also
# uses clkbuf cells on data nets, and one that drove the enables of the
# noise memory's input registers, taken into their fence, left the 460 um
# wire ahead of it unbuffered across the state memory (full-route-5). The tree builder puts
# leaves at the middle of their sinks, which in a channel lies under a
# blockage, and legalization then moved them out of reach: SRAM clock pins
# came to 200 ps of slew at the typical corner.
proc fence_drivers {group macro} {
    set block [ord::get_db_block]
    set added 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![regexp {__clk(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
                continue
            }
            set loads 0
            set inside 1
            foreach output [signal_iterms $inst output] {
                if {[[$output getNet] getSigType] ne "CLOCK"} {
                    set inside 0
                }
                foreach load [net_loads [$output getNet]] {
                    incr loads
                    if {$load ne $macro && [$load getGroup] ne $group} {
                        set inside 0
                    }
                }
            }
            if {$inside && $loads > 0} {
                $group addInst $inst
                incr added
                set changed 1
            }
        }
    }
    return $added
}

# add cells to each fence that its rule now takes in
proc update_fences {} {
    set block [ord::get_db_block]
    set added 0
    foreach macro [macro_insts] {
        set region [$block findRegion "fence_[unit_of_macro $macro]"]
        if {$region eq "NULL"} {
            continue
        }
        set group [lindex [$region getGroups] 0]
        foreach inst [fence_members $macro] {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr added
            }
        }
        incr added [fence_links $group]
        incr added [fence_drivers $group $macro]
    }
    utl::info FLW 911 "$added cells added to the macro fences"
    return $added
}

# Place the cells that connect straight to a macro pin on free sites next to
# that pin, just outside the halo, nearest rows first. Legalization leaves
# them there, so every read net and every input driver stays a few microns
# long.
proc snap_to_pins {halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gap [expr {round($halo * $dbu)}]
    set moved 0

    # what each macro pin wants next to it
    set wanted {}
    foreach macro [macro_insts] {
        set region [$block findRegion "fence_[unit_of_macro $macro]"]
        if {$region eq "NULL"} {
            continue
        }
        set group [lindex [$region getGroups] 0]
        set frame [$macro getBBox]
        foreach iterm [concat [signal_iterms $macro input] [signal_iterms $macro output]] {
            if {[$iterm isInputSignal]} {
                set cells [list [net_driver [$iterm getNet]]]
            } else {
                set cells [net_loads [$iterm getNet]]
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set distances [list [expr {$y - [$frame yMin]}] south [expr {[$frame yMax] - $y}] north \
                                [expr {$x - [$frame xMin]}] west [expr {[$frame xMax] - $x}] east]
            set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
            switch $edge {
                south {set point [list $x [expr {[$frame yMin] - $gap}]]}
                north {set point [list $x [expr {[$frame yMax] + $gap}]]}
                west {set point [list [expr {[$frame xMin] - $gap}] $y]}
                east {set point [list [expr {[$frame xMax] + $gap}] $y]}
            }
            set address [regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]]
            set read [$iterm isOutputSignal]
            foreach cell $cells {
                if {$cell ne "NULL" && [$cell getGroup] eq $group && ![[$cell getMaster] isBlock]} {
                    if {$address && [is_repeater $cell]} {
                        set rank 0
                    } elseif {$read && [is_register $cell]} {
                        set rank 1
                    } else {
                        set rank 2
                    }
                    lappend wanted [list $cell $point $region $rank]
                }
            }
        }
    }
    set movers [dict create]
    foreach item $wanted {
        dict set movers [[lindex $item 0] getName] 1
    }

    # free sites: rows inside the fences, less every cell that stays
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] $site [$row getOrient]]
    }
    set taken [dict create]
    set fixed [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [dict exists $movers [$inst getName]]} {
            continue
        }
        # A repeater that repair put in front of a locked cell inherits the
        # lock, and held the site next to an address pin. It is freed here.
        if {[$inst getPlacementStatus] eq "LOCKED" && ([is_repeater $inst] || [is_delay $inst])} {
            $inst setPlacementStatus PLACED
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }

    # Address and mask drivers, then the capture registers, take the sites
    # next to their pins first, over any cell that is not fixed, and are
    # locked there. Legalization then moves the cells that they cover. A
    # capture register left free was pushed 140 um along a full strip by the
    # repair buffers of later stages, over the read pin's load limit.
    foreach item [lsort -integer -index 3 [lsort -command compare_points $wanted]] {
        lassign $item cell point region rank
        set later [expr {$rank == 2}]
        set occupied [expr {$later ? $taken : $fixed}]
        lassign $point px py
        set width [[$cell getMaster] getWidth]
        set best ""
        set best_cost ""
        foreach row $rows {
            lassign $row ry rx1 rx2 site orient
            set height [[$cell getMaster] getHeight]
            foreach box [$region getBoundaries] {
                if {$ry < [$box yMin] || $ry + $height > [$box yMax]} {
                    continue
                }
                set low [expr {max($rx1, [$box xMin])}]
                set high [expr {min($rx2, [$box xMax]) - $width}]
                if {$high < $low} {
                    continue
                }
                set dy [expr {abs($ry + $height / 2 - $py)}]
                if {$best_cost ne "" && $dy >= $best_cost} {
                    continue
                }
                set x [free_site $occupied $ry $rx1 $site $low $high $width [expr {$px - $width / 2}]]
                if {$x eq ""} {
                    continue
                }
                set cost [expr {$dy + abs($x + $width / 2 - $px)}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $x $ry $orient]
                    set best_cost $cost
                }
            }
        }
        if {$best ne ""} {
            lassign $best x y orient
            $cell setPlacementStatus PLACED
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus [expr {$later ? "PLACED" : "LOCKED"}]
            dict lappend taken $y [list $x [expr {$x + $width}]]
            dict lappend fixed $y [list $x [expr {$x + $width}]]
            incr moved
        }
    }
    utl::info FLW 917 "$moved cells placed next to their macro pins"
    return $moved
}

proc compare_points {a b} {
    set ax [lindex $a 1 0]
    set bx [lindex $b 1 0]
    return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

proc free_site {taken y origin site low high width target} {
    # the site nearest target where width fits between the taken spans of a row
    set spans {}
    if {[dict exists $taken $y]} {
        set spans [dict get $taken $y]
    }
    set snap_low [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
    set start [expr {$origin + int(round(double($target - $origin) / $site)) * $site}]
    for {set step 0} {$step < 400} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$x < $snap_low || $x > $high} {
                continue
            }
            set free 1
            foreach span $spans {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return $x
            }
        }
    }
    return ""
}

# Every SRAM address and mask pin that logic drives gets its own buf_8,
# kept through repair. The pins carry a slew limit that no cell meets at the
# slow corner, so they are held to the design-wide limit instead, with a
# strong driver placed next to each pin by snap_to_pins.
proc buffer_macro_inputs {} {
    set buffer_cell sky130_fd_sc_hd__buf_8
    set added 0
    foreach macro [macro_insts] {
        foreach iterm [signal_iterms $macro input] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(addr[01]|wmask0)\[[0-9]+\]$} $pin]} {
                continue
            }
            set driver [net_driver [$iterm getNet]]
            if {$driver eq "NULL" || [llength [signal_iterms $driver input]] == 0} {
                continue
            }
            if {[[$driver getMaster] getName] eq $buffer_cell && [llength [net_loads [$iterm getNet]]] == 1} {
                continue
            }
            set unit [unit_of_macro $macro]
            regsub -all {[^A-Za-z0-9]} "${unit}_$pin" {_} stem
            set buffer [insert_buffer -buffer_cell $buffer_cell \
                -load_pins [get_pins [string map {[ \\[ ] \\]} "[$macro getName]/$pin"]] \
                -buffer_name "${stem}_drive" -net_name "${stem}_driven"]
            set_dont_touch $buffer
            incr added
        }
    }
    utl::info FLW 918 "$added SRAM address and mask pins given a buffer"
    return $added
}

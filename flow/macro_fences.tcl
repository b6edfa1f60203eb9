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

# cells that drive a macro input, back to and including the input register
proc walk_driver {net macro depth members_name} {
    upvar 1 $members_name members
    if {$depth > 3 || [llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK"} {
        return
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
        return
    }
    if {[is_register $driver]} {
        dict set members [$driver getName] $driver
        return
    }
    foreach load [net_loads $net] {
        if {$load ne $macro && ![dict exists $members [$load getName]]} {
            return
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
    if {$depth > 3} {
        return
    }
    foreach load [net_loads $net] {
        if {[[$load getMaster] isBlock]} {
            continue
        }
        if {[is_register $load]} {
            dict set members [$load getName] $load
        } elseif {[llength [signal_iterms $load input]] == 1} {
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
                if {[net_driver [$input getNet]] eq $inst} {
                    set feeds_back 1
                }
            }
            if {$feeds_back && [llength [net_loads [$iterm getNet]]] == 1} {
                dict set members [$driver getName] $driver
            }
        }
    }
    return [dict values $members]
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
    }
    utl::info FLW 911 "$added cells added to the macro fences"
    return $added
}

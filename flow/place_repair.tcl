source [file join [file dirname [info script]] macro_fences.tcl]

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend found [$other getInst]
            }
        }
    }
    return $found
}

# Repair leaves some repeaters in a fence that connect neither its macro nor
# any member, and every path through such a repeater runs to the fence and
# back (a u_mat2 read net went 1 mm west into that fence and out again,
# margins-2). Repeaters that the fence rule does not name and that touch
# neither the macro nor a member leave the fence, and are placed at the
# middle of the cells they connect.
proc release_strays {} {
    set block [ord::get_db_block]
    set released {}
    foreach macro [macro_insts] {
        set region [$block findRegion "fence_[unit_of_macro $macro]"]
        if {$region eq "NULL"} {
            continue
        }
        set group [lindex [$region getGroups] 0]
        set rule [dict create]
        foreach inst [fence_members $macro] {
            dict set rule [$inst getName] 1
        }
        set candidates {}
        foreach inst [$group getInsts] {
            if {[is_repeater $inst] && ![dict exists $rule [$inst getName]]} {
                lappend candidates $inst
            }
        }

        # a chain of such repeaters leaves link by link
        set changed 1
        while {$changed} {
            set changed 0
            set kept {}
            foreach inst $candidates {
                set linked 0
                foreach other [neighbours $inst] {
                    if {$other eq $macro || [$other getGroup] eq $group} {
                        set linked 1
                    }
                }
                if {$linked} {
                    lappend kept $inst
                } else {
                    $group removeInst $inst
                    lappend released $inst
                    set changed 1
                }
            }
            set candidates $kept
        }
    }

    # what the fence rules take back stays where it is
    update_fences
    set moved 0
    foreach inst $released {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [neighbours $inst] {
            lassign [$other getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        if {$count == 0} {
            continue
        }
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    utl::info FLW 960 "$moved repeaters taken out of the macro fences"
    return $moved
}

release_strays

# The flow's own repair after placement aims at zero slack, so setup is
# repaired again to this stage's margin. Its options, which depend on the
# layout tool, are kept with the tools.
if {[info exists ::env(PLACE_REPAIR_OPTIONS)]} {
    source $::env(PLACE_REPAIR_OPTIONS)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -verbose

# repair buffers on macro nets join the fences and move to their pins before
# they are legalized again
release_strays
snap_to_pins 5.0
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max

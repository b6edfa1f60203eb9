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

proc write_port_skew_report {file tree after} {
    set channel [open $file w]
    puts $channel "port registers against the mean clock arrival of all registers, ss, estimated wires"
    foreach title {"after the tree" "end of the stage"} lines [list $tree $after] {
        puts $channel "\n$title"
        foreach line $lines {
            puts $channel $line
        }
    }
    close $channel
}

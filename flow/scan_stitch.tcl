# Eight chains, stitched by location after the first global placement:
# chains 0 to 6 share the core_clk registers in equal slices from west to
# east, chain 7 takes the fabric_clk registers. A chain never ends on a
# synchronizer register, so the scan output never samples a crossing.
source [file join [file dirname [info script]] macro_fences.tcl]
source [file join [file dirname [info script]] scan_tree.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set band_height 60.0
set buffer_cell sky130_fd_sc_hd__buf_4


proc clock_source {iterm} {
    # port behind a clock pin, through buffers, inverters and clock gates
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set inputs [signal_iterms $driver input]
            if {[llength $inputs] != 1} {
                return ""
            }
            set iterm [lindex $inputs 0]
        }
    }
    return ""
}

proc is_synchronizer {inst domain domains} {
    # registers of the synchronizer wrappers, and any register whose data
    # comes from another clock or from a constant
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {(^|[./])(chain\[[0-9]+\]|first_q|second_q)} $name]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set inputs [signal_iterms $driver input]
        if {[llength $inputs] == 0} {
            return 1
        }
        if {[dict exists $domains [$driver getName]]} {
            return [expr {[dict get $domains [$driver getName]] ne $domain}]
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# scan registers by clock
set domains [dict create]
set registers [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $registers $clock]} {
        utl::error FLW 940 "[$inst getName] is clocked from '$clock'"
    }
    dict lappend registers $clock $inst
    dict set domains [$inst getName] $clock
}

proc serpentine {insts band_height} {
    # bands of rows from north to south, each walked the other way from the
    # last, so that a chain ends near the scan pins
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set band [expr {-int($y / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# core registers in slices of equal count from west to east
set core [dict get $registers core_clk]
set by_x {}
foreach inst $core {
    lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -real -index 0 $by_x]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {($chain * $total) / $core_chains}]
    set last [expr {(($chain + 1) * $total) / $core_chains - 1}]
    set slice {}
    foreach item [lrange $by_x $first $last] {
        lappend slice [lindex $item 1]
    }
    lappend chains [list core_clk [serpentine $slice $band_height]]
}
lappend chains [list fabric_clk [serpentine [dict get $registers fabric_clk] $band_height]]


proc port_location {name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] 12.0]
}

# stitch
set index 0
foreach item $chains {
    lassign $item clock order

    # end on a register that is no synchronizer
    set last [expr {[llength $order] - 1}]
    set tail $last
    while {$tail > 0 && [is_synchronizer [lindex $order $tail] $clock $domains]} {
        incr tail -1
    }
    set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] [list [lindex $order $tail]]]

    # scan input: its port buffer, or a new one
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set loads [net_loads $in_net]
    if {[llength $loads] == 1 && [llength [signal_iterms [lindex $loads 0] output]] == 1} {
        set data [[lindex [signal_iterms [lindex $loads 0] output] 0] getNet]
    } else {
        set data [odb::dbNet_create $block "scan_in_${index}_buffered"]
        lassign [port_location "scan_in\[$index\]"] x y
        new_buffer $buffer_cell "scan_in_${index}_buffer" $in_net $data $x $y
    }

    foreach inst $order {
        [$inst findITerm SCD] connect $data
        set q [$inst findITerm Q]
        set data [$q getNet]
        if {$data eq "NULL"} {
            set data [odb::dbNet_create $block "[$inst getName]_q"]
            $q connect $data
        }
    }

    # scan output: drop the tie cell that held it low, then buffer the last register
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [net_driver $out_net]
    if {$driver ne "NULL"} {
        foreach iterm [signal_iterms $driver output] {
            if {[$iterm getNet] eq $out_net} {
                $iterm disconnect
            }
        }
        if {[llength [signal_iterms $driver input]] == 0 && [llength [signal_iterms $driver output]] == 0} {
            odb::dbInst_destroy $driver
        }
    }
    lassign [port_location "scan_out\[$index\]"] x y
    new_buffer $buffer_cell "scan_out_${index}_buffer" $data $out_net $x $y

    utl::info FLW 941 "chain $index: [llength $order] registers on $clock"
    incr index
}

# Test enable tree: a buffer for each cluster of nearby loads, and a second
# level for each group of those, so scan_en reaches every register and
# clock gate through its own balanced tree.
set enable_net [[$block findBTerm scan_en] getNet]

proc collapse_repeaters {net} {
    # take out the buffers and inverter pairs that placement put on a net
    set sinks {}
    set repeaters {}
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item current parity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|bufbuf|inv|bufinv)_[0-9]+$} $cell -> clock kind]} {
                lappend repeaters $inst
                set output [[lindex [signal_iterms $inst output] 0] getNet]
                lappend queue [list $output [expr {$kind in {inv bufinv} ? 1 - $parity : $parity}]]
            } elseif {$parity} {
                utl::error FLW 943 "[$inst getName] sees an inverted [$net getName]"
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach inst $repeaters {
        foreach iterm [signal_iterms $inst output] {
            set output [$iterm getNet]
            $iterm disconnect
            if {[llength [$output getITerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    return $sinks
}



set sinks [collapse_repeaters $enable_net]
set root_net [odb::dbNet_create $block scan_en_root_net]
lassign [port_location scan_en] x y
set root [new_buffer sky130_fd_sc_hd__buf_16 scan_en_root $enable_net $root_net $x $y]
set enable_net $root_net
set leaves [buffer_groups $enable_net [cluster $sinks 150.0 40] sky130_fd_sc_hd__buf_8 scan_en_leaf]
set leaf_pins {}
foreach leaf $leaves {
    lappend leaf_pins [$leaf findITerm A]
}
set trunks [buffer_groups $enable_net [cluster $leaf_pins 700.0 16] sky130_fd_sc_hd__buf_12 scan_en_trunk]
utl::info FLW 942 "scan_en: [llength $sinks] loads, [llength $leaves] leaf and [llength $trunks] trunk buffers"

# Repair would rebuild the tree for the shift paths of the flow constraints,
# which it cannot mend; keep the tree as built.
set_dont_touch [get_cells {scan_en_root scan_en_trunk_* scan_en_leaf_*}]
set_dont_touch [get_nets {scan_en_root_net scan_en_trunk_net_* scan_en_leaf_net_*}]

# Reads the placed design and the flow's settings and holds them to the
# floorplan and scan targets. Any check that cannot run counts as failed.

set passed 0
set failed 0
set open 0

# Items listed open in signoff/pending (rows 'floorplan:NAME  reason') are
# reported as OPEN with their reason and do not fail the check; a listed
# item that passes fails, so that the row is taken out.
set open_items [dict create]
set pending_file $::env(CHECK_PENDING)
set channel [open $pending_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^floorplan:(\S+)\s+(.+)$} $line -> item reason]} {
        dict set open_items $item $reason
    }
}
close $channel

proc result {ok name detail} {
    global passed failed open open_items
    set listed [dict exists $open_items $name]
    if {$ok && !$listed} {
        puts "PASS $name: $detail"
        incr passed
    } elseif {$ok} {
        puts "FAIL $name: passes ($detail), but signoff/pending lists it open: take the row out"
        incr failed
    } elseif {$listed} {
        puts "OPEN $name: $detail \[pending: [dict get $open_items $name]\]"
        incr open
    } else {
        puts "FAIL $name: $detail"
        incr failed
    }
}

proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result 0 $name "could not run: $message"
    }
}

proc setting {name} {
    foreach line [split $::env(CHECK_SETTINGS) "\n"] {
        if {[regexp "^\\s*$name\\s*:\\s*(.*?)\\s*$" $line -> value]} {
            return $value
        }
    }
    error "setting $name not given"
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# targets
set aspect 2.0
set core_inset 10.0
set start_utilization 44.0
set halo 5.0
set pin_span 1340.0
set pin_count 214
set pin_layer met4
set grid_pitch 6.9
set grid_band {0.8 1.5}
set read_wire_limit 100.0
set chain_count 8
set chain_balance 5.0
set orientations {R0 MY MX R180}
set signal_layers {met1 met2 met3 met4}
set control_strip 100.0
set ring_gap 60.0
set min_channel 38.0
set tie_rows 2
set address_reach 6.0
set strong_buffers {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set instance_ceiling 76000

set macros {}
set cells {}
set cell_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
        lappend cell_boxes [box_um [$inst getBBox]]
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc is_repeater {inst} {
    return [regexp {__(clk)?(buf|bufbuf|inv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

# outline
check die_aspect {
    lassign [box_um [$block getDieArea]] x1 y1 x2 y2
    set ratio [expr {($x2 - $x1) / ($y2 - $y1)}]
    result [expr {abs($ratio - $aspect) < 1e-6}] die_aspect "[format %.3f [expr {$x2 - $x1}]] x [format %.3f [expr {$y2 - $y1}]] um, [format %.6f $ratio]:1"
}

check core_inset {
    lassign [box_um [$block getDieArea]] dx1 dy1 dx2 dy2
    lassign [box_um [$block getCoreArea]] cx1 cy1 cx2 cy2
    set insets [list [expr {$cx1 - $dx1}] [expr {$cy1 - $dy1}] [expr {$dx2 - $cx2}] [expr {$dy2 - $cy2}]]
    set ok 1
    foreach inset $insets {
        if {$inset < $core_inset - 1e-6 || $inset > $core_inset + 2.72} {
            set ok 0
        }
    }
    result $ok core_inset "west, south, east, north [join [lmap value $insets {format %.2f $value}] {, }] um"
}

# macros
check macro_orientation {
    set wrong {}
    foreach inst $macros {
        if {[$inst getOrient] ni $orientations} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    result [expr {[llength $macros] == 9 && [llength $wrong] == 0}] macro_orientation \
        "[llength $macros] macros, turned: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}]"
}

check macro_inside_core {
    lassign [box_um [$block getDieArea]] dx1 dy1 dx2 dy2
    set outside {}
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        if {$x1 < $dx1 + $core_inset - 1e-6 || $y1 < $dy1 + $core_inset - 1e-6 ||
            $x2 > $dx2 - $core_inset + 1e-6 || $y2 > $dy2 - $core_inset + 1e-6} {
            lappend outside [$inst getName]
        }
    }
    result [expr {[llength $outside] == 0}] macro_inside_core "outside the inset: [expr {[llength $outside] ? [join $outside {, }] : {none}}]"
}

check macro_top_grid {
    set off {}
    foreach inst $macros {
        set top [um [[$inst getBBox] yMax]]
        set offset [expr {fmod($top, $grid_pitch)}]
        if {$offset < [lindex $grid_band 0] - 1e-6 || $offset > [lindex $grid_band 1] + 1e-6} {
            lappend off "[$inst getName] [format %.2f $offset]"
        }
    }
    result [expr {[llength $off] == 0}] macro_top_grid "top edges off the grid: [expr {[llength $off] ? [join $off {, }] : {none}}]"
}

check macro_halo {
    set intruders 0
    set example ""
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set kx1 [expr {$x1 - $halo + 1e-6}]
        set ky1 [expr {$y1 - $halo + 1e-6}]
        set kx2 [expr {$x2 + $halo - 1e-6}]
        set ky2 [expr {$y2 + $halo - 1e-6}]
        foreach cell $cells box $cell_boxes {
            lassign $box cx1 cy1 cx2 cy2
            if {$cx1 < $kx2 && $kx1 < $cx2 && $cy1 < $ky2 && $ky1 < $cy2} {
                incr intruders
                set example "[$cell getName] at [$inst getName]"
            }
        }
    }
    result [expr {$intruders == 0}] macro_halo "$intruders cells within $halo um of a macro $example"
}

check channel_mouths {
    set mouths {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend mouths [box_um [$blockage getBBox]]
        }
    }
    set inside 0
    foreach cell $cells box $cell_boxes {
        lassign $box cx1 cy1 cx2 cy2
        foreach mouth $mouths {
            lassign $mouth bx1 by1 bx2 by2
            if {$cx1 < $bx2 - 1e-6 && $bx1 < $cx2 - 1e-6 && $cy1 < $by2 - 1e-6 && $by1 < $cy2 - 1e-6} {
                incr inside
                break
            }
        }
    }
    result [expr {[llength $mouths] >= 8 && $inside == 0}] channel_mouths \
        "[llength $mouths] placement blockages in the channels and the gaps between macros, $inside cells inside them"
}

# utilization of the area that macros and halos leave
proc free_area {} {
    global macros halo
    set core [box_um [[ord::get_db_block] getCoreArea]]
    lassign $core cx1 cy1 cx2 cy2
    set taken 0.0
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set x1 [expr {max($x1 - $halo, $cx1)}]
        set y1 [expr {max($y1 - $halo, $cy1)}]
        set x2 [expr {min($x2 + $halo, $cx2)}]
        set y2 [expr {min($y2 + $halo, $cy2)}]
        set taken [expr {$taken + ($x2 - $x1) * ($y2 - $y1)}]
    }
    return [expr {($cx2 - $cx1) * ($cy2 - $cy1) - $taken}]
}

check utilization {
    set free [free_area]
    set area 0.0
    foreach cell $cells {
        if {![string match *tapvpwrvgnd* [[$cell getMaster] getName]]} {
            set master [$cell getMaster]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set percent [expr {100.0 * $area / $free}]
    result [expr {$percent <= 70.0}] utilization \
        "[format %.0f $area] um2 of placed cells in [format %.0f $free] um2 left by macros and halos, [format %.1f $percent]% (at most 70%)"
}

# The synthesized cells, as the floorplan DEF holds them, with each scan cell
# counted at the area of the register that it replaced.
check start_utilization {
    set channel [open $::env(CHECK_FLOORPLAN_DEF)]
    set area 0.0
    set inside 0
    set count 0
    set db [ord::get_db]
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            break
        } elseif {$inside && [regexp {^\s*- \S+ (\S+)} $line -> cell]} {
            set master [$db findMaster $cell]
            if {$master eq "NULL" || [$master isBlock] || [string match *tapvpwrvgnd* $cell]} {
                continue
            }
            if {[regexp {^(sky130_fd_sc_hd__)s(e?df[a-z]+_[0-9]+)$} $cell -> prefix twin]} {
                set plain [$db findMaster $prefix$twin]
                if {$plain ne "NULL"} {
                    set master $plain
                }
            }
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr count
        }
    }
    close $channel
    set percent [expr {100.0 * $area / [free_area]}]
    set ::start_percent $percent
    result [expr {$count > 0 && $percent <= $start_utilization}] start_utilization \
        "$count synthesized cells, [format %.0f $area] um2 without scan, [format %.1f $percent]% of the free area (at most $start_utilization%)"
}

# The smallest 2:1 die that the macro arrangement allows: across, three
# macro columns, the ring, two control strips and the gap at the ring; down,
# three stacked macros, two channels, the bottom channel, a halo and the tie
# rows above the top macros. A start under the target is allowed only on
# that die.
check outline {
    set mat {}
    set ring {}
    foreach inst $macros {
        set master [$inst getMaster]
        set size [list [um [$master getWidth]] [um [$master getHeight]]]
        if {[string match *32x512* [$master getName]]} {
            set mat $size
        } else {
            set ring $size
        }
    }
    if {$mat eq "" || $ring eq ""} {
        error "macro masters not found"
    }
    lassign $mat mat_width mat_height
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set stack_step [expr {ceil(($mat_height + $min_channel) / $grid_pitch) * $grid_pitch}]
    set need_width [expr {3 * $mat_width + [lindex $ring 0] + 2 * $control_strip + $ring_gap + 2 * $core_inset}]
    set need_height [expr {3 * $mat_height + 2 * ($stack_step - $mat_height) + $min_channel + $halo
                           + $tie_rows * $row_height + $grid_pitch + 2 * $core_inset}]
    set least [expr {ceil(max($need_width, $aspect * $need_height))}]
    lassign [box_um [$block getDieArea]] x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    if {![info exists ::start_percent]} {
        error "start utilization not computed"
    }
    set smallest [expr {abs($width - $least) < 0.5}]
    set ok [expr {$width >= $least - 0.5 && ($smallest || $::start_percent >= $start_utilization - 0.5)}]
    result $ok outline \
        "die [format %.0f $width] um wide, smallest 2:1 die for the macros [format %.0f $least] um\
         (across [format %.2f $need_width], down [format %.2f $need_height] um),\
         start utilization [format %.1f $::start_percent]% against $start_utilization%"
}

# pins
check pins {
    set order {}
    foreach pattern {est_valid est_ready est_last est_data core_clk core_rst_n probe_valid probe_ready
                     probe_last probe_data fabric_clk fabric_rst_n ahb_hsel ahb_haddr ahb_htrans ahb_hwrite
                     ahb_hsize ahb_hwdata ahb_hready ahb_hrdata ahb_hreadyout ahb_hresp scan_en scan_mode
                     scan_in scan_out} {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
                continue
            }
            set name [$bterm getName]
            if {$name eq $pattern} {
                lappend bits [list -1 $bterm]
            } elseif {[regexp "^${pattern}\\\[(\\d+)\\\]$" $name -> index]} {
                lappend bits [list $index $bterm]
            }
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend order [lindex $bit 1]
        }
    }
    lassign [box_um [$block getDieArea]] dx1 dy1 dx2 dy2
    set span_start [expr {($dx1 + $dx2 - $pin_span) / 2.0}]
    set span_end [expr {$span_start + $pin_span}]
    set problems {}
    set previous -1.0
    foreach bterm $order {
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            lappend problems "[$bterm getName] has [llength $pins] pins"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        lassign [box_um $box] x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2.0}]
        if {[[$box getTechLayer] getName] ne $pin_layer} {
            lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
        }
        if {$y1 > $dy1 + 1e-6} {
            lappend problems "[$bterm getName] off the south edge"
        }
        if {$x < $span_start || $x > $span_end} {
            lappend problems "[$bterm getName] outside the central span"
        }
        if {$x <= $previous} {
            lappend problems "[$bterm getName] out of order"
        }
        set previous $x
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" || [$bterm getSigType] eq "CLOCK"} {
            incr signal_ports
        }
    }
    if {[llength $order] != $pin_count || $signal_ports != $pin_count} {
        lappend problems "[llength $order] of $signal_ports ports in the spine order, $pin_count expected"
    }
    result [expr {[llength $problems] == 0}] pins \
        "[llength $order] pins on $pin_layer, south edge, [format %.1f $span_start] to [format %.1f $span_end] um: [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : {in order}}]"
}

# routing layers
check routing_layers {
    set low [setting MIN_ROUTING_LAYER]
    set high [setting MAX_ROUTING_LAYER]
    set wired {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
                    lappend wired [$net getName]
                    break
                }
            }
        }
    }
    set special {}
    foreach net [$block getNets] {
        if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend special [$net getName]
        }
    }
    result [expr {$low eq "met1" && $high eq "met4" && [llength $wired] == 0 && [llength $special] == 0}] routing_layers \
        "signals on $low to $high, [llength $wired] nets wired above met4, special signal nets: [expr {[llength $special] ? $special : {none}}]"
}

# fences: capture registers and input drivers of each macro
proc region_boxes {region} {
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [box_um $box]
    }
    return $boxes
}

proc inside {inst boxes} {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 >= $bx1 - 1e-6 && $y1 >= $by1 - 1e-6 && $x2 <= $bx2 + 1e-6 && $y2 <= $by2 + 1e-6} {
            return 1
        }
    }
    return 0
}

proc region_of {inst} {
    regsub {[./]u_macro$} [$inst getName] {} unit
    return [[ord::get_db_block] findRegion "fence_$unit"]
}

check fences {
    set problems {}
    set members 0
    foreach inst $macros {
        set region [region_of $inst]
        if {$region eq "NULL"} {
            lappend problems "[$inst getName] has no fence"
            continue
        }
        set boxes [region_boxes $region]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set driver [net_driver $net]
                if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
                    continue
                }
                incr members
                if {![inside $driver $boxes]} {
                    lappend problems "driver [$driver getName] of [$inst getName]/[[$iterm getMTerm] getName]"
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    if {$cell eq $inst || ![$load isInputSignal]} {
                        continue
                    }
                    incr members
                    if {![inside $cell $boxes]} {
                        lappend problems "load [$cell getName] of [$inst getName]/[[$iterm getMTerm] getName]"
                    }
                }
            }
        }
    }
    result [expr {[llength $problems] == 0 && $members > 0}] fences \
        "$members drivers and capture cells checked, [llength $problems] outside their fence [join [lrange $problems 0 2] {; }]"
}

check fence_exclusive {
    set intruders {}
    set boxes {}
    set fences {}
    foreach region [$block getRegions] {
        if {![string match fence_* [$region getName]]} {
            continue
        }
        lappend fences $region
        foreach box [region_boxes $region] {
            lappend boxes [concat $box [list $region]]
        }
    }
    foreach cell $cells cell_box $cell_boxes {
        lassign $cell_box x1 y1 x2 y2
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2 region
            if {$x1 < $bx2 - 1e-6 && $bx1 < $x2 - 1e-6 && $y1 < $by2 - 1e-6 && $by1 < $y2 - 1e-6} {
                set group [$cell getGroup]
                if {($group eq "NULL" || [$group getRegion] ne $region) &&
                    ![string match *tapvpwrvgnd* [[$cell getMaster] getName]]} {
                    lappend intruders "[$cell getName] in [$region getName]"
                }
                break
            }
        }
    }
    result [expr {[llength $intruders] == 0 && [llength $fences] == 9}] fence_exclusive \
        "[llength $fences] fences, [llength $intruders] other cells inside [join [lrange $intruders 0 2] {; }]"
}

check read_nets {
    set worst 0.0
    set worst_net ""
    set over 0
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [llength [$net getITerms]] < 2} {
                continue
            }
            set xs {}
            set ys {}
            foreach member [$net getITerms] {
                lassign [$member getAvgXY] found x y
                if {!$found} {
                    set box [[$member getInst] getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                lappend xs [um $x]
                lappend ys [um $y]
            }
            set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$length > $read_wire_limit} {
                incr over
            }
            if {$length > $worst} {
                set worst $length
                set worst_net [$net getName]
            }
        }
    }
    result [expr {$over == 0 && $worst > 0}] read_nets \
        "longest macro read net [format %.1f $worst] um ($worst_net), $over over $read_wire_limit um"
}

# Every address and mask pin that logic drives has a strong buffer of its
# own just outside the halo.
check macro_input_buffers {
    set problems {}
    set count 0
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {![regexp {^(addr[01]|wmask0)\[[0-9]+\]$} $pin] || $net eq "NULL"} {
                continue
            }
            set driver [net_driver $net]
            if {$driver eq "NULL" || [[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                continue
            }
            incr count
            set cell [[$driver getMaster] getName]
            set loads [expr {[llength [$net getITerms]] - 1}]
            lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
            set px [expr {($px1 + $px2) / 2.0}]
            set py [expr {($py1 + $py2) / 2.0}]
            lassign [box_um [$driver getBBox]] cx1 cy1 cx2 cy2
            set distance [expr {max(0, $cx1 - $px, $px - $cx2) + max(0, $cy1 - $py, $py - $cy2)}]
            if {$cell ni $strong_buffers || $loads != 1 || $distance > $halo + $address_reach + 1e-6} {
                lappend problems "[$inst getName]/$pin: $cell, $loads loads, [format %.2f $distance] um"
            }
        }
    }
    result [expr {$count > 0 && [llength $problems] == 0}] macro_input_buffers \
        "$count driven address and mask pins, [llength $problems] without a strong buffer of their own within\
         [expr {$halo + $address_reach}] um [join [lrange $problems 0 2] {; }]"
}

# every instance placed, within the instance ceiling
check placed_instances {
    set unplaced 0
    set counted 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
        if {![regexp {__(tapvpwrvgnd|fill|decap)_} [[$inst getMaster] getName]]} {
            incr counted
        }
    }
    result [expr {$unplaced == 0 && $counted > 0 && $counted <= $instance_ceiling}] placed_instances \
        "$counted instances without taps and fill (at most $instance_ceiling), $unplaced not placed"
}

# scan chains
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 30 && $iterm ne "NULL"} {incr depth} {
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
            set iterm [$driver findITerm A]
        }
    }
    return ""
}

proc next_in_chain {net} {
    # scan data pins and scan output ports behind a net, through repeaters
    set found {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc is_synchronizer {inst domains} {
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
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] == 0} {
            return 1
        }
        if {[dict exists $domains [$driver getName]]} {
            return [expr {[dict get $domains [$driver getName]] ne [dict get $domains [$inst getName]]}]
        }
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

check scan_chains {
    set domains [dict create]
    foreach cell $cells {
        if {[$cell findITerm SCD] ne "NULL"} {
            dict set domains [$cell getName] [clock_port $cell]
        }
    }
    set seen [dict create]
    set problems {}
    set core_lengths {}
    set summary {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend problems "scan_in\[$chain\] missing"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set clocks {}
        set last ""
        set ended ""
        while {1} {
            set next [next_in_chain $net]
            if {[llength $next] != 1} {
                lappend problems "chain $chain splits or stops after $length registers"
                break
            }
            set next [lindex $next 0]
            if {[string match *dbBTerm* $next]} {
                set ended [$next getName]
                break
            }
            set inst [$next getInst]
            if {[dict exists $seen [$inst getName]]} {
                lappend problems "chain $chain loops at [$inst getName]"
                break
            }
            dict set seen [$inst getName] $chain
            lappend clocks [dict get $domains [$inst getName]]
            set last $inst
            incr length
            set net [[$inst findITerm Q] getNet]
        }
        set clocks [lsort -unique $clocks]
        set expected [expr {$chain < 7 ? "core_clk" : "fabric_clk"}]
        if {$clocks ne $expected} {
            lappend problems "chain $chain clocked by $clocks"
        }
        if {$ended ne "scan_out\[$chain\]"} {
            lappend problems "chain $chain ends at '$ended'"
        }
        if {$last ne "" && [is_synchronizer $last $domains]} {
            lappend problems "chain $chain ends on synchronizer [$last getName]"
        }
        if {$chain < 7} {
            lappend core_lengths $length
        }
        lappend summary $length
    }
    set unchained [expr {[dict size $domains] - [dict size $seen]}]
    if {$unchained != 0} {
        lappend problems "$unchained scan registers in no chain"
    }
    if {[llength $core_lengths] == 7} {
        set mean [expr {[tcl::mathop::+ {*}$core_lengths] / 7.0}]
        set spread [expr {100.0 * ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / $mean}]
        if {$spread > $chain_balance} {
            lappend problems "core chains differ by [format %.1f $spread]%"
        }
    }
    set plain 0
    foreach cell $cells {
        if {[[$cell getMaster] isSequential] && [$cell findITerm SCD] eq "NULL" && [$cell findITerm GCLK] eq "NULL"} {
            incr plain
        }
    }
    if {$plain != 0} {
        lappend problems "$plain registers without scan"
    }
    result [expr {[llength $problems] == 0}] scan_chains \
        "lengths [join $summary {, }]: [expr {[llength $problems] ? [join [lrange $problems 0 4] {; }] : {all registers chained}}]"
}

check scan_enable_tree {
    set net [[$block findBTerm scan_en] getNet]
    set queue [list [list $net 0]]
    set sinks 0
    set buffers 0
    set others {}
    set widest 0
    set depth_max 0
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item current depth
        set depth_max [expr {max($depth_max, $depth)}]
        set fanout 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $inst]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            } elseif {$pin eq "SCE"} {
                incr sinks
            } else {
                lappend others "[$inst getName]/$pin"
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    set enables 0
    foreach cell $cells {
        if {[$cell findITerm SCE] ne "NULL"} {
            incr enables
        }
    }
    result [expr {$buffers >= 2 && [llength $others] == 0 && $widest <= 64 && $sinks == $enables}] scan_enable_tree \
        "$sinks of $enables test enables through $buffers buffers, $depth_max levels, widest fanout $widest, other loads [llength $others]"
}

# units near their pins and memories: engine and output unit west of the
# projection and probe input, slave and configuration at the east end of the
# pin row
check unit_placement {
    lassign [box_um [$block getDieArea]] dx1 dy1 dx2 dy2
    set middle [expr {($dx1 + $dx2) / 2.0}]
    set rules {
        u_engine west any
        u_est_out west any
        u_proj_array east any
        u_probe_in east any
        u_ahb_slave middle south
        u_cfg_regs middle south
    }
    set sums [dict create]
    foreach cell $cells box $cell_boxes {
        set unit [lindex [split [$cell getName] /] 0]
        lassign $box x1 y1 x2 y2
        dict lappend sums $unit [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    }
    set problems {}
    set found {}
    set west {}
    set east {}
    foreach {unit side row} $rules {
        if {![dict exists $sums $unit]} {
            continue
        }
        set points [dict get $sums $unit]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lappend found [format "%s (%.0f, %.0f)" $unit $x $y]
        if {$side eq "middle" && $x < $middle} {
            lappend problems "$unit not in the east half"
        }
        if {$side eq "west"} {
            lappend west [list $unit $x]
        } elseif {$side eq "east"} {
            lappend east [list $unit $x]
        }
        if {$row eq "south" && $y > ($dy1 + $dy2) / 2.0} {
            lappend problems "$unit not in the south half, by the pin row"
        }
    }
    foreach westward $west {
        foreach eastward $east {
            if {[lindex $westward 1] >= [lindex $eastward 1]} {
                lappend problems "[lindex $westward 0] not west of [lindex $eastward 0]"
            }
        }
    }
    if {[llength $found] == 0} {
        error "none of the datapath and host units found"
    }
    result [expr {[llength $problems] == 0}] unit_placement \
        "centroids [join $found {, }]: [expr {[llength $problems] ? [join $problems {; }] : {as planned}}]"
}

puts "$passed passed, $failed failed, $open open"
exit [expr {$failed > 0 ? 1 : 0}]

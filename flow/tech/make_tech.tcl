#!/usr/bin/env tclsh
# usage: make_tech.tcl KIT_DIR OUT_DIR
# KIT_DIR is the sky130A kit ($PDK_ROOT/sky130A).

proc fail {message} {
    puts stderr "make_tech: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

proc expand {patterns cells what} {
    set found {}
    foreach {pattern reason} $patterns {
        if {[string trim $reason] eq ""} { fail "$what entry $pattern has no reason" }
        set matches [lsort [lsearch -all -inline -glob $cells $pattern]]
        if {![llength $matches]} { fail "$what entry $pattern matches no cell of the kit" }
        lappend found $pattern $reason $matches
    }
    return $found
}

proc make_list {entries} {
    set names {}
    foreach {pattern reason matches} $entries { lappend names {*}$matches }
    return $names
}

proc make_lines {variable entries} {
    set text ""
    foreach {pattern reason matches} $entries {
        append text "# $pattern: $reason\n"
    }
    append text "export $variable = \\\n"
    foreach name [make_list $entries] { append text "    $name \\\n" }
    append text "\n"
    return $text
}

if {[llength $argv] != 2} { fail "usage: make_tech.tcl KIT_DIR OUT_DIR" }
lassign $argv kit out
set kit [file normalize $kit]
if {[file pathtype $out] ne "absolute"} { set out [file join [pwd] $out] }
source [file join [file dirname [file normalize [info script]]] cell_lists.tcl]

set cell_dir [file join $kit libs.ref sky130_fd_sc_hd]
set sram_dir [file join $kit libs.ref sky130_sram_macros]
set slow_lib [file join $cell_dir lib sky130_fd_sc_hd__ss_100C_1v60.lib]
set tech_lef [file join $cell_dir techlef sky130_fd_sc_hd__nom.tlef]
set cell_lef [file join $cell_dir lef sky130_fd_sc_hd.lef]

# kit cells and their low-power attributes
set cells {}
set low_power {}
foreach chunk [lrange [split [string map [list "cell (" \x01] [read_text $slow_lib]] \x01] 1 end] {
    if {![regexp {^\s*"?([A-Za-z0-9_]+)"?\s*\)} $chunk -> name]} continue
    lappend cells $name
    foreach attribute $low_power_attributes {
        if {[regexp "\\m$attribute\\s*:\\s*\"?(true|\[a-z_\]+)" $chunk -> value] && $value ne "false"} {
            lappend low_power $name
        }
    }
}
if {[llength $cells] < 400} { fail "only [llength $cells] cells read from $slow_lib" }

set dont_use_entries [expand $dont_use $cells "don't-use"]
set hold_entries [expand $hold_only $cells "hold-only"]
set clock_entries [expand $clock_tree $cells "clock-tree"]
set barred [concat [make_list $dont_use_entries] [make_list $hold_entries]]

foreach name [lsort -unique $low_power] {
    if {$name ni $barred} { fail "$name is a low-power cell that the don't-use list misses" }
}
foreach name [make_list $clock_entries] {
    if {$name in $barred} { fail "clock-tree cell $name is also barred" }
}

# routing layers of the kit, bottom to top
set routing {}
set layer ""
foreach line [split [read_text $tech_lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
    if {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line]} { lappend routing $layer }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
}
foreach layer [concat $signal_layers $clock_layers $supply_layers] {
    if {$layer ni $routing} { fail "layer $layer is no routing layer of $tech_lef" }
}
set top_signal [lindex $signal_layers end]
if {[lsearch $routing $top_signal] >= [lsearch $routing [lindex $supply_layers end]]} {
    fail "the top supply layer must lie above the top signal layer"
}

# SRAM copies without the pin slew limit, and with antenna gate area on inputs
file mkdir $out
set sram_libs {}
set sram_lefs {}
foreach macro $srams {
    set lib_text [read_text [file join $sram_dir lib ${macro}_TT_1p8V_25C.lib]]
    set limit_line "max_transition\\s*:\\s*$sram_pin_slew_limit\\s*;"
    set removed [regsub -all -line "^\\s*$limit_line\\s*\n" $lib_text "" lib_text]
    if {$removed != 3} { fail "$macro: expected 3 pin slew limits of $sram_pin_slew_limit ns, found $removed" }
    if {[regexp "max_transition\\s*:\\s*$sram_pin_slew_limit\\M" $lib_text]} { fail "$macro: a pin slew limit is left" }
    set lib_path [file join $out ${macro}_TT_1p8V_25C.lib]
    write_text $lib_path $lib_text
    lappend sram_libs $lib_path

    set lef_text [read_text [file join $sram_dir lef $macro.lef]]
    if {[string first ANTENNAGATEAREA $lef_text] >= 0} { fail "$macro: the kit LEF has antenna values already" }
    set inputs [regexp -all {DIRECTION INPUT ;} $lef_text]
    set added [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $lef_text "\\1\n\\2ANTENNAGATEAREA $sram_antenna_gate_area ;" lef_text]
    if {$added != $inputs || $added < 50} { fail "$macro: antenna gate area added to $added of $inputs inputs" }
    set lef_path [file join $out $macro.lef]
    write_text $lef_path $lef_text
    lappend sram_lefs $lef_path
}

# SRAM signal pins must be reachable on the signal layers
foreach macro $srams lef_path $sram_lefs {
    set pin ""
    set supply 0
    foreach line [split [read_text $lef_path] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name; set supply 0 }
        if {$pin eq ""} continue
        if {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} { set supply 1 }
        if {!$supply && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer ni $signal_layers} {
            fail "$macro pin $pin lies on $layer, outside the signal layers"
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
    }
}

# make settings
set header "# generated by flow/tech/make_tech.tcl from $kit\n\n"
set text $header
append text [make_lines DONT_USE_CELLS [concat $dont_use_entries $hold_entries]]
append text [make_lines HOLD_REPAIR_CELLS $hold_entries]
foreach {pattern reason matches} $clock_entries { append text "# $pattern: $reason\n" }
append text "export CTS_BUF_LIST = [make_list $clock_entries]\n"
append text "export CTS_ROOT_BUF = [lindex [make_list $clock_entries] 0]\n\n"
append text "export MIN_ROUTING_LAYER = [lindex $signal_layers 0]\n"
append text "export MAX_ROUTING_LAYER = [lindex $signal_layers end]\n"
append text "export MIN_CLK_ROUTING_LAYER = [lindex $clock_layers 0]\n"
append text "export SUPPLY_LAYERS = $supply_layers\n\n"
append text "export TECH_SRAM_LEFS = $sram_lefs\n"
append text "export TECH_SRAM_LIBS = $sram_libs\n"
append text "export TECH_SLOW_LIB = $slow_lib\n"
write_text [file join $out tech.mk] $text

# tcl settings
set text $header
append text "set tech_dont_use {[concat [make_list $dont_use_entries] [make_list $hold_entries]]}\n"
append text "set tech_hold_repair_cells {[make_list $hold_entries]}\n"
append text "set tech_clock_tree_cells {[make_list $clock_entries]}\n"
append text "set tech_signal_layers {$signal_layers}\n"
append text "set tech_clock_layers {$clock_layers}\n"
append text "set tech_supply_layers {$supply_layers}\n"
append text "set tech_sram_lefs {$sram_lefs}\n"
append text "set tech_sram_libs {$sram_libs}\n"
append text "set tech_slow_lib {$slow_lib}\n"
append text "set tech_lef {$tech_lef}\n"
append text "set tech_cell_lef {$cell_lef}\n"
write_text [file join $out tech.tcl] $text

puts "make_tech: [llength $barred] cells barred ([llength [make_list $hold_entries]] kept for hold repair), [llength [make_list $clock_entries]] clock-tree cells, [llength $srams] SRAM views"

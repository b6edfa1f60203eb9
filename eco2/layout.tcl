# Release 1.5's ECO on release 1.4's routed database (the eco stage's result,
# before metal fill). Each line of eco2/changes.tsv moves one input pin from
# its net to the net on a register's pin; both nets lose their wires and are
# routed again. No cell is added, removed, moved or resized. The stage stops
# on any name that does not match, on a violation left by the router and on
# an antenna violation left after repair.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CHANGE_DB_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

proc change_find_iterm {block instance pin} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        utl::error FLW 1020 "ECO: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1021 "ECO: $instance has no pin $pin"
    }
    return $iterm
}

set changes {}
set channel [open $::env(CHANGE_LIST)]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7} {
        utl::error FLW 1022 "ECO: [llength $fields] columns in '$line', expected 7"
    }
    lappend changes $fields
}
close $channel
if {[llength $changes] == 0} {
    utl::error FLW 1023 "ECO: no change listed in $::env(CHANGE_LIST)"
}

global_route -start_incremental
set nets {}
foreach change $changes {
    lassign $change module path cell pin from_net register register_pin
    set iterm [change_find_iterm $block $path/$cell $pin]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL" || [$old_net getName] ne "$path/$from_net"} {
        set name [expr {$old_net eq "NULL" ? "no net" : [$old_net getName]}]
        utl::error FLW 1024 "ECO: $path/$cell/$pin is on $name, not $path/$from_net"
    }
    set output [[change_find_iterm $block $path/$register Q] getNet]
    if {$output eq "NULL" || [$output getName] ne "$path/$from_net"} {
        utl::error FLW 1025 "ECO: $path/$from_net is not the output of $path/$register"
    }
    set new_net [[change_find_iterm $block $path/$register $register_pin] getNet]
    if {$new_net eq "NULL"} {
        utl::error FLW 1026 "ECO: $path/$register/$register_pin has no net"
    }
    $iterm disconnect
    $iterm connect $new_net
    utl::info FLW 1027 "ECO: $path/$cell/$pin moved from [$old_net getName] to [$new_net getName]"
    lappend nets $old_net $new_net
}
set rerouted 0
foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::info FLW 1028 "ECO: $rerouted nets to route again"
global_route -end_incremental

set report $::env(REPORTS_DIR)/5_change_drc.rpt
set route_args [list -output_drc $report -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

proc change_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
set violations [change_violations $report]
if {$violations > 0} {
    utl::error FLW 1029 "ECO: $violations routing violations left, see $report"
}

set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_change_antennas.log]} {
    utl::error FLW 1030 "ECO: antenna violations left after $rounds repairs"
}
set violations [change_violations $report]
if {$violations > 0} {
    utl::error FLW 1031 "ECO: $violations routing violations left after antenna repair, see $report"
}

write_db $::env(CHANGE_DB_OUT)

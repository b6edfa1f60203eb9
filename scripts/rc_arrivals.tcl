foreach lib $::env(RC_LIBS) {
    read_liberty $lib
}
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
source $::env(LAYER_PARASITICS_FILE)

if {$::env(RC_PARASITICS) eq "estimate"} {
    estimate_parasitics -global_routing
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
}

proc write_end {channel end} {
    set pin [get_full_name [get_property $end endpoint]]
    puts $channel [format "%s\t%.4f\t%.4f" $pin [expr {[$end data_arrival_time] * 1e9}] [get_property $end slack]]
}

# Either the worst setup endpoints (recovery checks left out), or the
# endpoints that another session listed, one a line.
set channel [open $::env(RC_OUT) w]
if {[info exists ::env(RC_ENDPOINTS)] && $::env(RC_ENDPOINTS) ne ""} {
    set list [open $::env(RC_ENDPOINTS)]
    set missing 0
    while {[gets $list line] >= 0} {
        set name [lindex [split $line \t] 0]
        set pattern [string map {[ \\[ ] \\]} $name]
        set pin [get_pins -quiet $pattern]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $pattern]
        }
        set ends {}
        if {[llength $pin] == 1} {
            set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $ends] == 0} {
            puts "no path to $name"
            incr missing
            continue
        }
        write_end $channel [lindex $ends 0]
    }
    close $list
    puts "endpoints without a path: $missing"
} else {
    set count 0
    foreach end [find_timing_paths -path_delay max -group_path_count $::env(RC_COUNT) -endpoint_path_count 1 -sort_by_slack] {
        if {[regexp {/(RESET_B|SET_B)$} [get_full_name [get_property $end endpoint]]]} {
            continue
        }
        write_end $channel $end
        if {[incr count] == $::env(RC_COUNT)} {
            break
        }
    }
    puts "endpoints written: $count"
}
close $channel

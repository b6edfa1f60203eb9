foreach lib $::env(RC_LIBS) {
    read_liberty $lib
}
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
source $::env(LAYER_PARASITICS_FILE)

# estimate from the global routes, estimate from the placement, or extraction
switch $::env(RC_PARASITICS) {
    estimate {
        estimate_parasitics -global_routing
    }
    placement {
        estimate_parasitics -placement
    }
    extract {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -for_timing -ext_model_file $::env(RC_RULES)
    }
    default {
        error "RC_PARASITICS is $::env(RC_PARASITICS), not estimate, placement or extract"
    }
}

# The launching clock's arrival is read at the clock pin that precedes the
# startpoint on the path, on the edge that the start tag names. An input port
# takes the reference pin of its input delay, which only the path report
# names, and a port without one gets 0, so that its whole arrival is data.
# The last column names where the path starts, as -from takes it: the
# launching register's clock pin, or the input port.
proc write_end {channel end} {
    set pin [get_full_name [get_property $end endpoint]]
    set path [$end path]
    set start [$path start_path]
    if {![regexp {^\S+ \S+ \S+ \S+ ([v^])} [$start tag] -> edge]} {
        error "no launching clock edge in the tag of $pin"
    }
    set clock_pin ""
    if {[get_property [$start pin] is_port]} {
        sta::redirect_string_begin
        report_checks -path_delay max -to [get_property $end endpoint] -group_path_count 1 -format json
        set report [sta::redirect_string_end]
        if {[regexp {"source_clock_path": \[(.*?)\]\s*,\s*"source_path"} $report -> clock_path]} {
            set name [lindex [regexp -all -inline {"pin": "([^"]*)"} $clock_path] end]
            set clock_pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            if {[llength $clock_pin] != 1} {
                error "no reference pin $name for the path to $pin"
            }
        }
    } else {
        set pins [$path pins]
        set index [lsearch -exact $pins [$start pin]]
        if {$index < 0} {
            error "no startpoint on the path to $pin"
        }
        set clock_pin [lindex $pins [expr {$index + 1}]]
    }
    set launch 0.0
    if {$clock_pin ne ""} {
        set launch [get_property $clock_pin [expr {$edge eq "v" ? "arrival_max_fall" : "arrival_max_rise"}]]
    }
    if {[get_property [$start pin] is_port]} {
        set from [get_full_name [$start pin]]
    } else {
        set from [get_full_name $clock_pin]
    }
    puts $channel [format "%s\t%.4f\t%.4f\t%.4f\t%s" $pin [expr {[$end data_arrival_time] * 1e9}] \
        [get_property $end slack] $launch $from]
}

# a pin or port of the design by its full name
proc find_pin {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $pattern]
    }
    return $pin
}

# Either the worst setup endpoints (recovery checks left out), or the
# endpoints of an earlier run, one a line. For the latter, RC_PAIRED_OUT also
# takes, for each endpoint, the path from the start that the earlier run's
# worst path had, so that both runs' parts of one path can be compared.
set channel [open $::env(RC_OUT) w]
if {[info exists ::env(RC_ENDPOINTS)] && $::env(RC_ENDPOINTS) ne ""} {
    set list [open $::env(RC_ENDPOINTS)]
    set paired ""
    if {[info exists ::env(RC_PAIRED_OUT)] && $::env(RC_PAIRED_OUT) ne ""} {
        set paired [open $::env(RC_PAIRED_OUT) w]
    }
    set missing 0
    set missing_paired 0
    while {[gets $list line] >= 0} {
        set fields [split $line \t]
        set name [lindex $fields 0]
        set pin [find_pin $name]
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
        if {$paired ne ""} {
            set from [find_pin [lindex $fields 4]]
            set ends {}
            if {[llength $from] == 1} {
                set ends [find_timing_paths -path_delay max -from $from -to $pin -group_path_count 1 -endpoint_path_count 1]
            }
            if {[llength $ends] == 0} {
                puts "no path from [lindex $fields 4] to $name"
                incr missing_paired
                continue
            }
            write_end $paired [lindex $ends 0]
        }
    }
    close $list
    puts "endpoints without a path: $missing"
    if {$paired ne ""} {
        close $paired
        puts "endpoints without a path from the earlier start: $missing_paired"
    }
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

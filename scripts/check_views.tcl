foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(CHECK_RULES)

set channel [open $::env(CHECK_OUT).tmp w]
puts $channel "port\tcheck\tclock\ttransition\tns"

# Setup and hold of an input, as the abstract counts them: the delay from the
# port to the register less the capture clock's latency, plus the library
# check, worst over the paths. Inputs under a delay bound are listed apart.
set bounded {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach {min_max check} {max setup min hold} {
            set worst {}
            foreach end [find_timing_paths -${transition}_from $port -path_delay $min_max \
                    -group_path_count 20 -endpoint_path_count 1] {
                if {[$end is_path_delay]} {
                    lappend bounded $name
                    continue
                }
                if {![$end is_check] && ![$end is_gated_clock]} {
                    continue
                }
                set start [[lindex [$end points] 0] arrival]
                set data [expr {[$end data_arrival_time] - $start}]
                set latency [$end target_clk_delay]
                if {$check eq "setup"} {
                    set value [expr {($data - $latency + [$end margin]) * 1e9}]
                } else {
                    set value [expr {($latency - $data + [$end margin]) * 1e9}]
                }
                set clock [get_name [$end target_clk]]
                if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
                    dict set worst $clock $value
                }
            }
            dict for {clock value} $worst {
                puts $channel [format "%s\t%s\t%s\t%s\t%.5f" $name $check $clock $transition $value]
            }
        }
    }
}

foreach name [lsort -unique $bounded] {
    puts $channel [format "%s\tbound\t-\t-\t0" $name]
}

# Clock to output, latest and earliest, from the clock edge at its port. The
# view gives these arcs without derates, which the chip applies to them as to
# any cell, so they are measured here without derates too.
unset_timing_derate
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
        foreach {min_max check} {max clock_to_output_max min clock_to_output_min} {
            set found {}
            foreach end [find_timing_paths -${transition}_to $port -path_delay $min_max \
                    -group_path_count 20 -endpoint_path_count 1] {
                if {![$end is_output_delay]} {
                    continue
                }
                set value [expr {[$end data_arrival_time] * 1e9}]
                set clock [get_name [$end source_clk]]
                if {![dict exists $found $clock]
                    || ($min_max eq "max" && $value > [dict get $found $clock])
                    || ($min_max eq "min" && $value < [dict get $found $clock])} {
                    dict set found $clock $value
                }
            }
            dict for {clock value} $found {
                puts $channel [format "%s\t%s\t%s\t%s\t%.5f" $name $check $clock $transition $value]
            }
        }
    }
}
close $channel
file rename -force $::env(CHECK_OUT).tmp $::env(CHECK_OUT)

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
if {$::env(REPORT_STAGE) ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)

# wires: estimates from placement or from the global routes, extraction once routed
switch $::env(REPORT_STAGE) {
    place - cts {
        estimate_parasitics -placement
    }
    grt {
        estimate_parasitics -global_routing
    }
    default {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -for_timing -ext_model_file $::env(REPORT_RC_RULES)
    }
}

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set line [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
    $::env(REPORT_MODE) $::env(REPORT_CORNER) \
    [expr {$setup_wns * 1e9}] [expr {$setup_tns * 1e9}] [expr {$hold_wns * 1e9}] [expr {$hold_tns * 1e9}]]
puts $line
set channel [open $::env(REPORT_OUT).txt w]
puts $channel $line

# worst setup slack of each clock's own path group
foreach clock [all_clocks] {
    set ends [find_timing_paths -path_delay max -path_group [get_name $clock] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        continue
    }
    set clock_line [format "%s %s clock %s period %.3f setup_wns %.3f" $::env(REPORT_MODE) $::env(REPORT_CORNER) \
        [get_name $clock] [get_property $clock period] [get_property [lindex $ends 0] slack]]
    puts $clock_line
    puts $channel $clock_line
}
close $channel

report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
    -format json > $::env(REPORT_OUT).json
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 3 \
    > $::env(REPORT_OUT).paths
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(REPORT_OUT).limits

source [file join [file dirname [info script]] place_setup.tcl]
source [file join [file dirname [info script]] macro_fences.tcl]

# repair and hold buffers of the global route stage that serve a fence join it
global_route -start_incremental
if {[update_fences] + [snap_to_pins 5.0] > 0} {
    detailed_placement
    check_placement
}
global_route -end_incremental

# Those moves and their legalization lengthen paths that the stage's repair
# had met, so the design is repaired to the stage margin twice more. New
# buffers that serve a fence join it before legalization.
foreach round {1 2} {
    estimate_parasitics -global_routing
    repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
    global_route -start_incremental
    update_fences
    detailed_placement
    check_placement
    global_route -end_incremental
}

# Diodes go in with a 30% margin below every antenna ratio, so that the
# detailed routes, which differ from the global ones, still keep the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

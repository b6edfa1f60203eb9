source [file join [file dirname [info script]] place_setup.tcl]

# Diodes go in with a 30% margin below every antenna ratio, so that the
# detailed routes, which differ from the global ones, still keep the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] macro_fences.tcl]
source [file join [file dirname [info script]] scan_tree.tcl]

# the scan enable tree's mid and top levels, legalized with the repair below
scan_enable_upper_levels

# Time with the tree: the constraints are read again with the tree built, so
# that port delays follow the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# clock buffers that serve only a fence's registers join that fence
update_fences

repair_timing_helper -setup
unset_dont_use $::env(HOLD_REPAIR_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_REPAIR_CELLS)

update_fences
snap_to_pins 5.0
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

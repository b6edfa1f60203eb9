source [file join [file dirname [info script]] macro_fences.tcl]

# The flow's own repair after placement aims at zero slack, so setup is
# repaired again to this stage's margin.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_NS) -repair_tns 100 -verbose

# repair buffers on macro nets join the fences and move to their pins before
# they are legalized again
update_fences
snap_to_pins 5.0
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max

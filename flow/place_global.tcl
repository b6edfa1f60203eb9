source [file join [file dirname [info script]] macro_fences.tcl]
update_fences
snap_to_pins 5.0
source [file join [file dirname [info script]] scan_stitch.tcl]

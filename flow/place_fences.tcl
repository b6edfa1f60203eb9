source [file join [file dirname [info script]] macro_fences.tcl]
buffer_macro_inputs
update_fences
snap_to_pins 5.0

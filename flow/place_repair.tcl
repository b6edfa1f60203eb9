source [file join [file dirname [info script]] macro_fences.tcl]

# repair buffers on macro nets join the fences and move to their pins before
# they are legalized again
if {[update_fences] + [snap_to_pins 5.0] > 0} {
    detailed_placement
    check_placement
}

source [file join [file dirname [info script]] macro_fences.tcl]

# repair buffers on macro nets join the fences before they are legalized again
if {[update_fences] > 0} {
    detailed_placement
    check_placement
}

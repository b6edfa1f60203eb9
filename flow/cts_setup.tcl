source [file join [file dirname [info script]] place_setup.tcl]

# Clock gates go to the middle of their registers before the tree is built.
# Placement left the engine's gate at the west end of its 1,369 registers,
# 440 and 870 um from the root buffers of its branch, whose input then
# reached 0.99 ns of slew at ss, and its registers were clocked up to
# 0.69 ns after the mean of the port registers (signoff-6). The enable of
# each gate had over 4 ns of setup slack there, so the longer enable wire
# costs no path. The tree's own detailed placement legalizes the gates.
proc centre_clock_gates {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [$iterm getNet]
            }
        }
        if {$output eq ""} {
            continue
        }
        set count 0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
        if {$count == 0} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {$sum_x / $count - [$box getDX] / 2.0}]
        set y [expr {$sum_y / $count - [$box getDY] / 2.0}]
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu}]
        if {$distance <= $reach} {
            continue
        }
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        incr moved
        utl::info FLW 949 [format "clock gate %s moved %.0f um to the middle of its %d registers" \
            [$inst getName] $distance $count]
    }
    utl::info FLW 963 "$moved clock gates moved to their registers"
}
centre_clock_gates 50.0

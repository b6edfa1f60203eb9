# One corner of the ECO's layout, extracted and timed with the functional
# constraints: every slew, load and fanout limit and the worst setup and
# hold slack, written for the make rule to judge.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(CHECK_RULES)

set channel [open $::env(CHECK_OUT).tmp w]
puts $channel "corner\tcheck\tobject\tvalue\tslack"
puts $channel "$::env(CHECK_CORNER)\tsetup\t-\t-\t[format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $channel "$::env(CHECK_CORNER)\thold\t-\t-\t[format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"

# limits, one line a pin over
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(CHECK_OUT).limits
set limits [open $::env(CHECK_OUT).limits]
set kind ""
foreach line [split [read $limits] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
        set kind $found
    } elseif {[regexp {^(\S+)\s+\S+\s+(\S+)\s+(-\S+)\s+\(VIOLATED\)} $line -> pin value slack]} {
        puts $channel "$::env(CHECK_CORNER)\t$kind\t$pin\t$value\t$slack"
    }
}
close $limits
close $channel
file rename -force $::env(CHECK_OUT).tmp $::env(CHECK_OUT)

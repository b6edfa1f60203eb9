# usage: gatesyn tools/synth.tcl top= sources= include= parameters= sdc= tech= layer_rc= out= threads=

foreach word $argv {
    set at [string first = $word]
    if {$at < 1} { error "synth.tcl: expected key=value, got $word" }
    set option([string range $word 0 $at-1]) [string range $word $at+1 end]
}
foreach key {top sources include sdc tech layer_rc out threads} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}
set out $option(out)
file mkdir $out $out/reports

source $option(tech)/tech.tcl
set_thread_count $option(threads)

# libraries, macros last
read_liberty $tech_slow_lib
foreach lib $tech_sram_libs { read_liberty $lib }
read_lef -tech $tech_lef
read_lef $tech_cell_lef
foreach lef $tech_sram_lefs { read_lef $lef }
set_dont_use $tech_dont_use
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers keep their names, polarity and count so that the rtl check and the
# scan scripts can pair them with the source. The same rules let synthesis write
# the RTL as read, in words, with these registers (words.v), which is the
# reference of the equivalence check. Values that the RTL leaves open are fixed
# when it is read, so that reference and netlist agree on them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

# design
set channel [open $option(sources) r]
set files [lsearch -all -inline -not [split [string trim [read $channel]] \n] ""]
close $channel
set parameters {}
if {[info exists option(parameters)] && $option(parameters) ne ""} {
    foreach assignment [split $option(parameters) ,] { lappend parameters -parameter $assignment }
}
set includes {}
foreach folder [split $option(include) ,] { lappend includes -include $folder }
read_rtl -undefined fixed -top $option(top) {*}$includes {*}$parameters $files

# constraints and wire values
read_sdc -read_dir /opt/signoff $option(sdc)
flow_source $option(layer_rc)

synthesize -provable -stages $out/stages -words $out/words.v

report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate > $out/reports/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/limits.txt
report_self_check > $out/reports/self_check.txt
write_netlist $out/$option(top).v

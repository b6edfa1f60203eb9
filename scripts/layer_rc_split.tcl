foreach name {RC_LIBS RC_DB RC_SDC RC_PARASITICS RC_ENDPOINTS RC_OUT LAYER_PARASITICS_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(RC_LIBS) $::env(RC_DB) $::env(RC_SDC) $::env(RC_ENDPOINTS) $::env(LAYER_PARASITICS_FILE)] {
    if {![file exists $path]} {
        puts "Error: $path not found"
        exit 1
    }
}

# libraries, layout and constraints
foreach lib $::env(RC_LIBS) {
    read_liberty $lib
}
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
source $::env(LAYER_PARASITICS_FILE)

# extraction reaches the timer through a SPEF file
if {$::env(RC_PARASITICS) eq "estimate"} {
    estimate_parasitics -global_routing
} elseif {$::env(RC_PARASITICS) eq "extract"} {
    if {![info exists ::env(RC_RULES)] || ![file exists $::env(RC_RULES)]} {
        puts "Error: RC_RULES is not set or not found"
        exit 1
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(RC_OUT).spef
    read_spef $::env(RC_OUT).spef
} else {
    puts "Error: RC_PARASITICS must be estimate or extract"
    exit 1
}

# one full path report for each listed endpoint, with the launching clock
close [open $::env(RC_OUT) w]
set list [open $::env(RC_ENDPOINTS)]
set missing 0
while {[gets $list line] >= 0} {
    set name [lindex [split $line \t] 0]
    set pattern [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $pattern]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $pattern]
    }
    if {[llength $pin] != 1} {
        puts "no pin $name"
        incr missing
        continue
    }
    set channel [open $::env(RC_OUT) a]
    puts $channel "ENDPOINT $name"
    close $channel
    report_checks -path_delay max -to $pin -group_path_count 1 -format full_clock_expanded \
        -fields {cap slew net} -digits 5 >> $::env(RC_OUT)
}
close $list
puts "endpoints without a pin: $missing"
if {$missing > 0} {
    exit 1
}

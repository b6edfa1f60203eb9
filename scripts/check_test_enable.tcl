set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"

proc fail {text} {
    puts "FAIL $::label: $text"
    exit 1
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
estimate_parasitics -placement

set port [get_ports -quiet scan_en]
if {[llength $port] != 1} {
    fail "no port scan_en in the design"
}

# case analysis, as the timer holds it after every file is read
set written [file join $::env(CHECK_WORK) constraints.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
if {![regexp -line {^create_clock .*core_clk} $text]} {
    fail "the constraints written back from $written hold no core_clk"
}
if {[regexp -line {^set_(case_analysis \S+|logic_zero|logic_one) .*[\{ ]scan_en[\} ].*$} $text held]} {
    puts "HELD $label: scan_en is held by $held"
    exit 0
}

# test enable pins: scan registers (with a scan data pin) and clock gates
set registers {}
foreach pin [get_pins -quiet -hierarchical */SCD] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
set gates {}
foreach pin [get_pins -quiet -hierarchical */GCLK] {
    dict set gates [get_full_name [get_cells -of_objects $pin]] 1
}
set enables {}
set register_count 0
set gate_count 0
foreach pin [get_pins -quiet -hierarchical */SCE] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
        incr register_count
    } elseif {[dict exists $gates $cell]} {
        incr gate_count
    }
    lappend enables [get_full_name $pin]
}
if {$register_count == 0 || $register_count != [dict size $registers]} {
    fail "$register_count scan enable pins on [dict size $registers] scan registers"
}
if {$gate_count == 0 || $gate_count != [dict size $gates]} {
    fail "$gate_count test enable pins on [dict size $gates] clock gates"
}

# worst constrained path from scan_en to each endpoint, setup and hold
set limit [expr {10 * [llength $enables]}]
foreach check {max min} {
    set slack($check) {}
    foreach end [find_timing_paths -from $port -path_delay $check -group_path_count $limit -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set value [get_property $end slack]
        if {![string is double -strict $value]} {
            fail "slack '$value' at $pin cannot be read"
        }
        if {![dict exists $slack($check) $pin] || $value < [dict get $slack($check) $pin]} {
            dict set slack($check) $pin $value
        }
        if {$check eq "max"} {
            set clock [get_property $end endpoint_clock]
            dict set domain $pin [expr {$clock eq "" ? "no clock" : [get_name $clock]}]
        }
    }
}

set untimed {}
foreach check {max min} {
    set missing($check) 0
    set worst($check) ""
}
foreach pin $enables {
    foreach check {max min} {
        if {![dict exists $slack($check) $pin]} {
            incr missing($check)
            lappend untimed $pin
            continue
        }
        set value [dict get $slack($check) $pin]
        if {$worst($check) eq "" || $value < $worst($check)} {
            set worst($check) $value
        }
    }
}

set total [llength $enables]
if {[llength $untimed] > 0} {
    set untimed [lsort -unique $untimed]
    puts "UNTIMED $label: no setup path from scan_en at $missing(max) and no hold path at\
        $missing(min) of $total test enable pins (among them [join [lrange $untimed 0 4] {, }])"
    exit 0
}

set clocks {}
foreach pin $enables {
    dict incr clocks [dict get $domain $pin]
}
set per_clock [join [lmap {clock count} $clocks { list $clock $count }] {, }]
puts [format "TIMED %s: %d test enable pins (%d on scan registers, %d on clock gates; %s),\
    worst setup %.3f ns, worst hold %.3f ns" \
    $label $total $register_count $gate_count $per_clock $worst(max) $worst(min)]

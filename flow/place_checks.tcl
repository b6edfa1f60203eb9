foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

# constraint gaps: every output timed, every endpoint constrained, no loop
check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -loops -generated_clocks

# Clock pins of the unused SRAM read ports are tied low, so no clock reaches
# them; any other unclocked pin is a gap.
set report [file join [file dirname $::env(CHECK_DB)] unclocked.txt]
check_setup -verbose -no_clock > $report
set channel [open $report]
set block [ord::get_db_block]
set unclocked 0
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> name pin]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set tied 0
    if {$inst ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                set tied 1
            }
        }
    }
    if {!$tied} {
        puts "Warning: unclocked $name/$pin"
        incr unclocked
    }
}
close $channel
puts "unclocked register pins that are not tied: $unclocked"

# macros and cells on legal sites, supplies joined
check_placement -verbose
foreach net {VPWR VGND} {
    check_power_grid -net $net
}

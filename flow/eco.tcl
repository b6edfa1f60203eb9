# ECO on the routed design: repair against extracted parasitics, then route
# only what changed.
#
# The routed database of the route stage is read with both corners' cells
# and each corner's extracted SPEF. Slew and load limits are repaired first,
# then setup and hold to small margins. Cells that repair left alone are
# locked while the new and resized ones are legalized; only nets with a
# changed or moved pin lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
# Slew, load and setup are repaired against the functional constraints,
# which sign-off judges at 80 MHz; the flow's own file leaves scan_en free at
# that rate, and its shift paths, timed at 20 MHz in the shift mode, would
# lead the repair. Hold is repaired with the flow's file, so that shift
# paths keep their hold margin.
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
source [file join [file dirname [info script]] place_setup.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc eco_summary {label} {
    set file [file join $::env(REPORTS_DIR) eco_limits.rpt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set channel [open $file]
    set misses [llength [regexp -all -inline {VIOLATED} [read $channel]]]
    close $channel
    utl::info FLW 930 [format "%s: setup %.3f ns (TNS %.3f), hold %.3f ns, %d slew and load misses" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}] $misses]
}
eco_summary "extracted, before the ECO"

set block [ord::get_db_block]

# what each instance was before repair: master and location
set before [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

remove_fillers
global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
eco_summary "after slew, load and setup repair, functional constraints"
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
unset_dont_use $::env(HOLD_REPAIR_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100
set_dont_use $::env(HOLD_REPAIR_CELLS)
write_sdc $::env(ECO_SDC_OUT)

# new and resized cells move; every other placed cell is held
set changed [dict create]
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict set changed $name 1
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# nets with a new, resized or moved pin are routed again
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $changed $name]} {
        set box [$inst getBBox]
        lassign [dict get $before $name] master x y
        if {$x == [$box xMin] && $y == [$box yMin]} {
            continue
        }
        incr moved
    }
    dict set changed $name 1
}
set rerouted 0
foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
utl::info FLW 931 "[dict size $changed] cells new, resized or moved ($moved moved by legalization); $rerouted nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The finished design is extracted again in the final report; here every
# net is estimated from its global route.
estimate_parasitics -global_routing
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
eco_summary "after the ECO, every net estimated from the global routes"

write_db $::env(ECO_DB_OUT)
set channel [open $::env(ECO_DONE) w]
puts $channel "[dict size $changed] cells changed, $rerouted nets routed again"
close $channel

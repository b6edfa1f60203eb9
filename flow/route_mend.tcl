# The router can finish with no violation on its own count and still leave
# wires of two nets touching, which extraction then refuses (each time at
# the stacked macros of bank A: a data net into u_mat2 in gate3, a tie net
# to a port 1 address pin of u_mat2 in gate4). The nets that extraction
# names lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(MEND_DB_IN)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
global_route -start_incremental
set count 0
foreach name $::env(MEND_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 983 "net $name named by extraction is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
    }
}
utl::info FLW 984 "$count nets that touch another net's metal to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_mend_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
write_db $::env(MEND_DB_OUT)

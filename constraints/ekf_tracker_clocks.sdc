# core and fabric clocks, periods from the mode file
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

# Once the tree is built the flow sources this file again with ::clock_tree_built
# set, so that port delays follow the registers' mean clock arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

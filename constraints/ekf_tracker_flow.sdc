# The layout flow times the functional constraints with the test inputs free, so
# that scan shift paths and the reset bypass are repaired as well. Sign-off then
# holds the test inputs in each mode by its own file.
source [file join [file dirname [info script]] ekf_tracker_func.sdc]
unset_case_analysis [get_ports {scan_en scan_mode}]

# With the bypass free, core_rst_n reaches every core register, whose removal
# checks the flow must see, so it is timed as a core input here.
unset_path_exceptions -setup -from [get_ports core_rst_n]
unset_path_exceptions -hold -from [get_ports core_rst_n]
set_input_delay {*}$core_side -max 5.0 [get_ports core_rst_n]
set_input_delay {*}$core_side -min 0.0 [get_ports core_rst_n]

# Freed here, scan_en is a core input and also reaches the scan enables of the
# fabric_clk registers, which at the functional periods would capture it 2.5 ns
# after a core edge. The tester changes scan_en only between shift and capture,
# with both clocks at 50 ns, and sign-off's capture mode times it so, setup and
# hold, into both domains. The flow therefore does not repair setup on it here:
# no repair could meet 2.5 ns, and repair that starts from the worst end would
# stall behind it. Its hold and its paths to the core registers stay timed.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks fabric_clk]

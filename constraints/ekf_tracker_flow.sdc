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

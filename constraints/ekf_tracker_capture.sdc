set core_period 50.0
set fabric_period 50.0
set here [file dirname [info script]]

source [file join $here ekf_tracker_clocks.sdc]

# scan_en is left free and timed as a core input, so that its change between
# shift and capture is checked into the scan enable of every register and the
# test enable of every clock gate, in both clock domains, at 50 ns.
# scan_mode bypasses the reset synchronizers and holds the SRAM chip selects off.
set_case_analysis 1 [get_ports scan_mode]

source [file join $here ekf_tracker_environment.sdc]
source /opt/signoff/sdc.tcl

# the tester drives and samples every port 10 ns from its clock
set core_side [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n probe_valid probe_last probe_data[*] est_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {probe_ready est_valid est_last est_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max 10.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max 10.0 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs

set fabric_side [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {fabric_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[7]}]
set_input_delay {*}$fabric_side -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_side -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_side -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_side -min 0.0 $fabric_outputs

source [file join $here ekf_tracker_crossings.sdc]

set core_period 12.5
set fabric_period 20.0
set here [file dirname [info script]]

source [file join $here ekf_tracker_clocks.sdc]

# Functional mode holds the clock gates' test enable and the scan bypass of
# the reset synchronizers and SRAM chip selects off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join $here ekf_tracker_environment.sdc]
source /opt/signoff/sdc.tcl

# probe and estimate streams on the core clock
set core_side [at_mean_arrival core_clk]
set stream_inputs [get_ports {probe_valid probe_last probe_data[*] est_ready}]
set stream_outputs [get_ports {probe_ready est_valid est_last est_data[*]}]
set_input_delay {*}$core_side -max 5.0 $stream_inputs
set_input_delay {*}$core_side -min 0.0 $stream_inputs
set_output_delay {*}$core_side -max 5.6 $stream_outputs
set_output_delay {*}$core_side -min 0.0 $stream_outputs

# AHB-Lite slave and its reset on the fabric clock
set fabric_side [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_side -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_side -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_side -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_side -min 0.0 $ahb_outputs

# scan ports: chains 0 to 6 on the core clock, chain 7 on the fabric clock
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max 5.0 $core_scan_inputs
set_input_delay {*}$core_side -min 0.0 $core_scan_inputs
set_output_delay {*}$core_side -max 5.6 $core_scan_outputs
set_output_delay {*}$core_side -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_side -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_side -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_side -max 5.6 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_side -min 0.0 [get_ports {scan_out[7]}]

# core_rst_n is asynchronous and reaches only the two flops of u_core_reset, which
# assert at once and release two core edges later. Its release gets one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

source [file join $here ekf_tracker_crossings.sdc]

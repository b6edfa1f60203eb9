# Every crossing between core_clk and fabric_clk goes through a synchronizer
# or is qualified by one, so none is timed as a synchronous path. Each gets a
# bound of one core period instead, and no hold check.
set crossing_bound 12.5

# request FIFO, fabric to core
# The write pointer is Gray coded and crosses through three stages. The bound
# keeps the skew between its bits under one write cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_req_fifo/wr_gray*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_req_fifo/wr_gray*] -to [get_clocks core_clk]
# The read pointer returns through three stages in the fabric domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_req_fifo/rd_gray*] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_cells u_req_fifo/rd_gray*] -to [get_clocks fabric_clk]
# A FIFO word is read only after the write pointer that covers it has passed
# three core stages, so it has been still for at least two core cycles.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_req_fifo/storage*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_req_fifo/storage*] -to [get_clocks core_clk]

# response FIFO, core to fabric
# Gray write pointer, three fabric stages.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_rsp_fifo/wr_gray*] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_cells u_rsp_fifo/wr_gray*] -to [get_clocks fabric_clk]
# Gray read pointer, three core stages.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_rsp_fifo/rd_gray*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_rsp_fifo/rd_gray*] -to [get_clocks core_clk]
# FIFO words are still for two fabric cycles before the synchronized pointer shows them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_rsp_fifo/storage*] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_cells u_rsp_fifo/storage*] -to [get_clocks fabric_clk]

# reset copies
# The core copy of the fabric reset leaves u_fabric_alive and is synchronized
# again by u_core_ready in the fabric domain (CORE_READY).
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_fabric_alive/chain*] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_cells u_fabric_alive/chain*] -to [get_clocks fabric_clk]
# fabric_rst_n is timed to fabric_clk at its pin, and its copy into the core
# domain passes two core stages in u_fabric_alive. The bound counts from the
# fabric edge, so it holds the pin's 10 ns budget plus the wire to the synchronizer.
set_max_delay [expr {$crossing_bound + 10.0}] -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports fabric_rst_n] -to [get_clocks core_clk]

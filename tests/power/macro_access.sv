// Compiled beside the top-level bench as a second top: it only reads the
// bench's hierarchy, so the bench itself stays as it is.
module macro_access;

  localparam PORTS = 10;

  // registered chip selects, low in a cycle whose closing edge the macro samples
  wire clk = ekf_tracker_tb.dut.core_clk;
  wire [PORTS-1:0] idle = {
    ekf_tracker_tb.dut.u_ring_ram.csb0_q,
    ekf_tracker_tb.dut.u_noise_ram.csb0_q,
    ekf_tracker_tb.dut.u_state_ram.g_port1.csb1_q,
    ekf_tracker_tb.dut.u_state_ram.csb0_q,
    ekf_tracker_tb.dut.u_mat5.csb0_q,
    ekf_tracker_tb.dut.u_mat4.csb0_q,
    ekf_tracker_tb.dut.u_mat3.csb0_q,
    ekf_tracker_tb.dut.u_mat2.csb0_q,
    ekf_tracker_tb.dut.u_mat1.csb0_q,
    ekf_tracker_tb.dut.u_mat0.csb0_q
  };
  wire frame_end = ekf_tracker_tb.dut.est_valid & ekf_tracker_tb.est_ready
                   & ekf_tracker_tb.dut.est_last;

  longint cycles = 0;
  longint selected [PORTS];
  longint state_either = 0;
  longint measurements = 0;

  initial begin
    for (int port = 0; port < PORTS; port++)
      selected[port] = 0;
    $display("MACRO_ACCESS ports u_mat0.0 u_mat1.0 u_mat2.0 u_mat3.0 u_mat4.0 u_mat5.0 u_state_ram.0 u_state_ram.1 u_noise_ram.0 u_ring_ram.0 u_state_ram.either u_engine.meas_valid");
  end

  // an unknown select (before the first edge) counts as idle
  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int port = 0; port < PORTS; port++)
      if (idle[port] === 1'b0)
        selected[port] <= selected[port] + 1;
    if (idle[6] === 1'b0 || idle[7] === 1'b0)
      state_either <= state_either + 1;
    if (ekf_tracker_tb.dut.meas_valid === 1'b1)
      measurements <= measurements + 1;
    if (frame_end === 1'b1)
      report("frame");
  end

  final report("total");

  task automatic report(input string kind);
    string line;
    line = $sformatf("MACRO_ACCESS %s %0d", kind, cycles);
    for (int port = 0; port < PORTS; port++)
      line = {line, $sformatf(" %0d", selected[port])};
    $display("%s %0d %0d", line, state_either, measurements);
  endtask

endmodule

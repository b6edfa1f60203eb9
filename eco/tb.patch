diff -ruN a/tb/ekf_tracker_tb.sv b/tb/ekf_tracker_tb.sv
--- a/tb/ekf_tracker_tb.sv
+++ b/tb/ekf_tracker_tb.sv
@@ -1000,6 +1000,45 @@
     send_group(group);
   endtask
 
+  // one beat a cycle, each with probe_last, so each is a frame discarded at its beat 0
+  task automatic send_early_lasts(input int count);
+    int taken;
+    int waits;
+    bit ready;
+
+    if ($realtime - core_edge_time != DRIVE) begin
+      @(posedge core_clk);
+      #DRIVE;
+    end
+    taken = 0;
+    waits = 0;
+    probe_valid = 1'b1;
+    probe_last = 1'b1;
+    probe_data = random_word();
+    while (taken < count) begin
+      @(negedge core_clk);
+      ready = probe_ready === 1'b1;
+      @(posedge core_clk);
+      #DRIVE;
+      if (ready) begin
+        taken++;
+        beats_taken++;
+        framing_errors++;
+        waits = 0;
+        probe_data = random_word();
+      end else begin
+        waits++;
+        if (waits > BUFFER_WAITS) begin
+          fail($sformatf("beat 0 waited %0d cycles after %0d discarded frames, with ENABLE set and no frame in flight",
+                         waits, taken));
+          break;
+        end
+      end
+    end
+    probe_valid = 1'b0;
+    probe_last = 1'b0;
+  endtask
+
   task automatic wait_idle(input string what);
     logic [31:0] status;
     int limit;
@@ -1017,23 +1056,27 @@
     fail($sformatf("%s: STATUS.IN_FLIGHT stays set", what));
   endtask
 
+  function automatic logic [15:0] held_count(input int count);
+    return count > COUNT_LIMIT ? 16'(COUNT_LIMIT) : 16'(count);
+  endfunction
+
   task automatic check_counters(input string what);
     logic [31:0] frames;
     logic [31:0] errors;
     logic [15:0] dropped;
 
-    dropped = 16'(frames_accepted - frames_delivered);
+    dropped = held_count(frames_accepted - frames_delivered);
     read_word(FRAMES, frames, what);
     read_word(ERRORS, errors, what);
     if (frames !== {16'(frames_delivered), 16'(frames_accepted)})
       fail($sformatf("%s: FRAMES reads 0x%08h, expected %0d delivered and %0d accepted", what, frames,
                      frames_delivered, frames_accepted));
-    if (errors !== {16'(framing_errors), dropped})
+    if (errors !== {held_count(framing_errors), dropped})
       fail($sformatf("%s: ERRORS reads 0x%08h, expected %0d framing errors and %0d dropped", what, errors,
                      framing_errors, dropped));
-    if (drops_seen != int'(dropped))
+    if (drops_seen != frames_accepted - frames_delivered)
       fail($sformatf("%s: %0d frames were skipped at the output, %0d accepted frames were not delivered", what,
-                     drops_seen, dropped));
+                     drops_seen, frames_accepted - frames_delivered));
   endtask
 
   task automatic check_case_registers(input string what);
@@ -1739,6 +1782,81 @@
     check_counters("framing at the end");
   endtask
 
+  task automatic read_errors_after_burst(input logic [31:0] expected, input string what);
+    // let the write buffer drain before reading
+    wait_core_cycles(16);
+    read_expect(ERRORS, expected, 32'hFFFF_FFFF, what);
+  endtask
+
+  task automatic run_framing_hold();
+    int start;
+
+    run_limit = 2.4e6;
+    load_case("nominal", 1'b0);
+    power_up(400.0, 400.0);
+    check_reset_values("after power-up", 32'h1);
+    configure_case();
+
+    step("65,540 framing errors in one burst: FRAMING holds at 0xFFFF");
+    send_early_lasts(65540);
+    read_errors_after_burst(32'hFFFF_0000, "ERRORS after 65,540 framing errors");
+    read_expect(FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES after the burst");
+
+    step("a core reset clears ERRORS");
+    pulse_core_reset(200.0);
+    wait_core_ready("after core reset");
+    check_reset_values("after core reset", 32'h1);
+    write_select(case_control[0][5:0]);
+    write_enable(1'b1);
+
+    step("framing errors across the limit: FRAMING reads 0xFFFE, 0xFFFF, 0xFFFF");
+    send_early_lasts(65534);
+    read_errors_after_burst(32'hFFFE_0000, "ERRORS after 65,534 framing errors");
+    send_early_lasts(1);
+    read_errors_after_burst(32'hFFFF_0000, "ERRORS after 65,535 framing errors");
+    send_early_lasts(1);
+    read_errors_after_burst(32'hFFFF_0000, "ERRORS after 65,536 framing errors");
+
+    step("the other framing errors at the limit, a refused write and a fabric reset leave FRAMING at 0xFFFF");
+    frame_malformed(SHAPE_EARLY_LAST, 31);
+    drive_frame(-1, 12'h0, 1'b0, 1'b0);
+    frame_malformed(SHAPE_NO_LAST, 40);
+    drive_frame(-1, 12'h0, 1'b0, 1'b0);
+    write_expect(ERRORS, 32'h0, ERROR, "ERRORS is read only");
+    @(posedge fabric_clk);
+    #DRIVE;
+    pulse_fabric_reset(200.0);
+    wait_core_ready("after fabric reset");
+    read_errors_after_burst(32'hFFFF_0000, "ERRORS after 65,538 framing errors and a fabric reset");
+    read_expect(VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION");
+
+    step("well-framed frames from an unseeded start equal the model's");
+    for (int g = 0; g < 14; g++)
+      send_group(g);
+    wait_idle("frames after the bursts");
+    check_counters("frames after the bursts");
+
+    step("est_ready low for three frames: DROPPED still counts while FRAMING holds");
+    est_ready_mode = READY_LOW;
+    start = core_cycle;
+    for (int g = 14; g < 17; g++) begin
+      while (core_cycle < start + (g - 14) * FRAME_LIMIT)
+        wait_core_cycles(1);
+      frame_from_group(g);
+      drive_frame(group_frame[g], 12'hFFF, g != 14, 1'b0);
+    end
+    wait_core_cycles(LATENCY_LIMIT + 100);
+    est_ready_mode = READY_HIGH;
+    send_paced(17, group_count - 1, FRAME_LIMIT);
+    wait_idle("after the stall");
+    check_counters("after the stall");
+    if (drops_seen != 2)
+      fail($sformatf("%0d frames dropped during the stall, expected 2", drops_seen));
+    read_expect(ERRORS, 32'hFFFF_0002, 32'hFFFF_FFFF, "ERRORS after the stall");
+    read_expect(STATUS, case_registers[0], 32'hFFFF_FFFF, "STATUS after the last frame");
+    check_model_state(case_frames - 1, "state after the nominal case");
+  endtask
+
   // expected pattern words, either value after a cut write
   logic [31:0] pattern_value [0:63];
   logic [31:0] pattern_other [0:63];
@@ -2413,8 +2531,8 @@
     #50.0;
     monitors_on = 1'b1;
     run_started = 1'b1;
-    if (!(run_name inside {"nominal", "stall", "config", "responses", "framing", "reset_core", "reset_fabric",
-                           "reset_min", "state_access", "workload"})) begin
+    if (!(run_name inside {"nominal", "stall", "config", "responses", "framing", "framing_hold", "reset_core",
+                           "reset_fabric", "reset_min", "state_access", "workload"})) begin
       fail({"no run named ", run_name});
       finish_run();
     end
@@ -2460,6 +2578,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_started);
+    if (run_name == "framing_hold") begin
+      run_framing_hold();
+      finish_run();
+    end
+  end
 
   initial begin
     wait (run_started);
diff -ruN a/tb/ekf_tracker_tb_pkg.sv b/tb/ekf_tracker_tb_pkg.sv
--- a/tb/ekf_tracker_tb_pkg.sv
+++ b/tb/ekf_tracker_tb_pkg.sv
@@ -16,7 +16,10 @@
   localparam logic [15:0] ERRORS = 16'h8018;
   localparam logic [15:0] VERSION = 16'h801C;
   localparam logic [15:0] SLAVE_STATUS = 16'hFFFC;
-  localparam logic [31:0] VERSION_VALUE = 32'h00E4_0001;
+  localparam logic [31:0] VERSION_VALUE = 32'h00E4_0002;
+
+  // ERRORS fields hold here, FRAMES fields wrap
+  localparam int COUNT_LIMIT = 16'hFFFF;
 
   // transfer types
   localparam logic [1:0] IDLE = 2'b00;

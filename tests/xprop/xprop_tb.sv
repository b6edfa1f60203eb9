`timescale 1ns/1ps

module xprop_tb;

    localparam real CORE_HALF_NS = 6.25;
    localparam real FABRIC_HALF_NS = 10.0;
    localparam real FABRIC_START_NS = 3.0;
    localparam real RESET_START_NS = 40.0;
    localparam real RESET_LENGTH_NS = 200.0;
    localparam int IDLE_CYCLES = 400;
    localparam int SETTLE_CYCLES = 3;

    reg core_clk = 1'b0;
    reg fabric_clk = 1'b0;
    reg core_rst_n = 1'bx;
    reg fabric_rst_n = 1'bx;
    reg est_ready = 1'b0;

    wire        est_valid;
    wire        est_last;
    wire [63:0] est_data;
    wire        probe_ready;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [7:0]  scan_out;

    always #(CORE_HALF_NS) core_clk = ~core_clk;

    initial begin
        #(FABRIC_START_NS);
        forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
    end

    ekf_tracker dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .fabric_clk   (fabric_clk),
        .fabric_rst_n (fabric_rst_n),
        .est_valid    (est_valid),
        .est_ready    (est_ready),
        .est_last     (est_last),
        .est_data     (est_data),
        .probe_valid  (1'b0),
        .probe_ready  (probe_ready),
        .probe_last   (1'b0),
        .probe_data   (32'd0),
        .ahb_hsel     (1'b0),
        .ahb_haddr    (16'd0),
        .ahb_htrans   (2'd0),
        .ahb_hwrite   (1'b0),
        .ahb_hsize    (3'd2),
        .ahb_hwdata   (32'd0),
        .ahb_hready   (1'b1),
        .ahb_hrdata   (ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp    (ahb_hresp),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // sampling starts once each reset has been low for a few of its cycles
    bit core_check = 1'b0;
    bit fabric_check = 1'b0;
    bit done = 1'b0;
    int core_samples = 0;
    int fabric_samples = 0;
    int unknown = 0;

    task automatic report(string name, logic value, real now);
        if (unknown < 20) $display("XPROP unknown %s = %b at %0.1f ns", name, value, now);
        unknown++;
    endtask

    always @(negedge core_clk) begin
        if (core_check && !done) begin
            core_samples++;
            if ($isunknown(est_valid)) report("est_valid", est_valid, $realtime);
            if ($isunknown(est_last)) report("est_last", est_last, $realtime);
            if ($isunknown(probe_ready)) report("probe_ready", probe_ready, $realtime);
        end
    end

    always @(negedge fabric_clk) begin
        if (fabric_check && !done) begin
            fabric_samples++;
            if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", ahb_hreadyout, $realtime);
            if ($isunknown(ahb_hresp)) report("ahb_hresp", ahb_hresp, $realtime);
        end
    end

    // Both resets are unknown until they are first asserted, as at power-up.
    initial begin
        #(RESET_START_NS);
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
    end

    initial begin
        #(RESET_START_NS);
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_check = 1'b1;
    end

    initial begin
        #(RESET_START_NS);
        repeat (SETTLE_CYCLES) @(posedge fabric_clk);
        fabric_check = 1'b1;
    end

    // core reset released between edges, fabric reset just after its own edge
    initial begin
        #(RESET_START_NS + RESET_LENGTH_NS);
        @(posedge core_clk);
        #(CORE_HALF_NS / 2);
        core_rst_n = 1'b1;
    end

    initial begin
        #(RESET_START_NS + RESET_LENGTH_NS);
        @(posedge fabric_clk);
        #1;
        fabric_rst_n = 1'b1;
    end

    // idle, first with the estimate receiver stalled, then ready
    initial begin
        #(RESET_START_NS + RESET_LENGTH_NS);
        repeat (IDLE_CYCLES / 2) @(posedge core_clk);
        #1;
        est_ready = 1'b1;
        repeat (IDLE_CYCLES / 2) @(posedge core_clk);
        #1;
        done = 1'b1;
        $display("XPROP %0d core and %0d fabric samples, %0d unknown", core_samples, fabric_samples, unknown);
        $display("XPROP idle outputs: est_valid %b est_last %b probe_ready %b ahb_hreadyout %b ahb_hresp %b",
                 est_valid, est_last, probe_ready, ahb_hreadyout, ahb_hresp);
        if (unknown == 0 && core_samples > IDLE_CYCLES && fabric_samples > IDLE_CYCLES / 2) begin
            $display("XPROP PASS");
        end else begin
            $display("XPROP FAIL");
            $error("control outputs unknown after reset");
        end
        $finish;
    end

    // watchdog
    initial begin
        #(RESET_START_NS + RESET_LENGTH_NS + 4 * IDLE_CYCLES * 2 * CORE_HALF_NS);
        $display("XPROP FAIL: watchdog");
        $error("watchdog");
        $finish;
    end

endmodule

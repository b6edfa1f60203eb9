`timescale 1ns/1ps

typedef enum logic [1:0] {
    PHASE_FILL,
    PHASE_RANDOM,
    PHASE_SCAN,
    PHASE_QUIET
} phase_t;

// one wrapper against a reference memory
module sram_check #(
    parameter int ADDR_BITS = 9,
    parameter bit USE_PORT1 = 1,
    parameter string NAME = "sram"
) (
    input  logic clk,
    input  logic scan_mode,
    input  logic scan_en,
    input  logic started,
    input  phase_t phase
);

    localparam int WORDS = 1 << ADDR_BITS;

    logic                 en0 = 1'b0;
    logic                 we0 = 1'b0;
    logic [ADDR_BITS-1:0] addr0 = '0;
    logic [31:0]          wdata0 = '0;
    logic                 en1 = 1'b0;
    logic [ADDR_BITS-1:0] addr1 = '0;
    wire  [31:0]          rdata0;
    wire  [31:0]          rdata1;

    wire macro_clk0;
    wire macro_clk1;
    wire macro_csb0;
    wire macro_csb1;

    if (ADDR_BITS == 9) begin : g_dut
        sram_512x32 #(
            .USE_PORT1 (USE_PORT1)
        ) u_dut (
            .clk       (clk),
            .scan_mode (scan_mode),
            .scan_en   (scan_en),
            .en0       (en0),
            .we0       (we0),
            .addr0     (addr0),
            .wdata0    (wdata0),
            .rdata0    (rdata0),
            .en1       (en1),
            .addr1     (addr1),
            .rdata1    (rdata1)
        );

        assign macro_clk0 = u_dut.u_macro.clk0;
        assign macro_clk1 = u_dut.u_macro.clk1;
        assign macro_csb0 = u_dut.u_macro.csb0;
        assign macro_csb1 = u_dut.u_macro.csb1;
    end else begin : g_dut
        sram_256x32 #(
            .USE_PORT1 (USE_PORT1)
        ) u_dut (
            .clk       (clk),
            .scan_mode (scan_mode),
            .scan_en   (scan_en),
            .en0       (en0),
            .we0       (we0),
            .addr0     (addr0),
            .wdata0    (wdata0),
            .rdata0    (rdata0),
            .en1       (en1),
            .addr1     (addr1),
            .rdata1    (rdata1)
        );

        assign macro_clk0 = u_dut.u_macro.clk0;
        assign macro_clk1 = u_dut.u_macro.clk1;
        assign macro_csb0 = u_dut.u_macro.csb0;
        assign macro_csb1 = u_dut.u_macro.csb1;
    end

    localparam int CLOCKS = 0;
    localparam int READS = 1;

    int passed = 0;
    int failed = 0;
    int misses [2] = '{0, 0};

    task automatic check(input int kind, input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            misses[kind]++;
            if (misses[kind] <= 10) $display("FAIL %0t %s: %s", $time, NAME, what);
        end
    endtask

    // macro clock edges against the selects at the pins
    int edges0 = 0;
    int edges1 = 0;
    int seen0 = 0;
    int seen1 = 0;
    bit want0 = 1'b0;
    bit want1 = 1'b0;

    always @(posedge macro_clk0) begin
        edges0++;
        if (started && !scan_en) begin
            check(CLOCKS, !macro_csb0 || (USE_PORT1 && !macro_csb1),
                  $sformatf("port 0 clocked with csb0=%b csb1=%b", macro_csb0, macro_csb1));
        end
    end

    always @(posedge macro_clk1) begin
        edges1++;
        if (started && !scan_en) begin
            check(CLOCKS, !macro_csb1, $sformatf("port 1 clocked with csb1=%b", macro_csb1));
        end
    end

    always @(posedge clk) begin
        want0 = scan_en || !macro_csb0 || (USE_PORT1 && !macro_csb1);
        want1 = USE_PORT1 && (scan_en || !macro_csb1);
    end

    // reference memory and reads in flight
    logic [31:0] reference [WORDS];
    bit          read0_pipe [3];
    bit          read1_pipe [3];
    logic [31:0] word0_pipe [3];
    logic [31:0] word1_pipe [3];
    logic [ADDR_BITS-1:0] last_write = '0;
    int          fill_addr = 0;
    int          reads_checked = 0;

    function automatic logic [ADDR_BITS-1:0] pick_address();
        int roll = $urandom_range(0, 99);
        if (roll < 30) return last_write;
        if (roll < 80) return ADDR_BITS'($urandom_range(0, 15));
        return ADDR_BITS'($urandom);
    endfunction

    always @(negedge clk) begin
        if (started) begin
            check(CLOCKS, edges0 - seen0 == int'(want0),
                  $sformatf("port 0 got %0d edges for want %0b", edges0 - seen0, want0));
            check(CLOCKS, edges1 - seen1 == int'(want1),
                  $sformatf("port 1 got %0d edges for want %0b", edges1 - seen1, want1));
        end
        seen0 = edges0;
        seen1 = edges1;

        // reads presented three cycles ago
        if (read0_pipe[2]) begin
            check(READS, rdata0 === word0_pipe[2],
                  $sformatf("port 0 read %h, expected %h", rdata0, word0_pipe[2]));
            reads_checked++;
        end
        if (read1_pipe[2]) begin
            check(READS, rdata1 === word1_pipe[2],
                  $sformatf("port 1 read %h, expected %h", rdata1, word1_pipe[2]));
            reads_checked++;
        end
        read0_pipe[2] = read0_pipe[1];
        read0_pipe[1] = read0_pipe[0];
        word0_pipe[2] = word0_pipe[1];
        word0_pipe[1] = word0_pipe[0];
        read1_pipe[2] = read1_pipe[1];
        read1_pipe[1] = read1_pipe[0];
        word1_pipe[2] = word1_pipe[1];
        word1_pipe[1] = word1_pipe[0];

        // next request
        case (phase)
            PHASE_FILL: begin
                en0 = fill_addr < WORDS;
                we0 = 1'b1;
                addr0 = ADDR_BITS'(fill_addr);
                wdata0 = $urandom;
                en1 = 1'b0;
                fill_addr++;
            end
            PHASE_RANDOM, PHASE_SCAN: begin
                en0 = $urandom_range(0, 99) < 50;
                we0 = $urandom_range(0, 1);
                addr0 = pick_address();
                wdata0 = $urandom;
                en1 = USE_PORT1 && ($urandom_range(0, 99) < 50);
                addr1 = pick_address();
                // a port 1 read of the word that port 0 writes in the same cycle is undefined
                if (en0 && we0 && addr1 == addr0) addr1 = addr1 + 1'b1;
            end
            default: begin
                en0 = 1'b0;
                en1 = 1'b0;
            end
        endcase

        read0_pipe[0] = (phase != PHASE_SCAN) && en0 && !we0;
        word0_pipe[0] = reference[addr0];
        read1_pipe[0] = (phase != PHASE_SCAN) && en1;
        word1_pipe[0] = reference[addr1];
        if (phase != PHASE_SCAN && en0 && we0) begin
            reference[addr0] = wdata0;
            last_write = addr0;
        end
    end

endmodule

module tb_sram;

    logic clk = 1'b0;
    logic scan_mode = 1'b0;
    logic scan_en = 1'b0;
    logic started = 1'b0;
    phase_t phase = PHASE_QUIET;

    always #5 clk = ~clk;

    int cycle_count = 0;
    int passed;
    int failed;

    always @(posedge clk) cycle_count++;

    sram_check #(.ADDR_BITS(9), .USE_PORT1(1), .NAME("sram_512x32 with port 1")) u_512_dual (.*);
    sram_check #(.ADDR_BITS(9), .USE_PORT1(0), .NAME("sram_512x32")) u_512_single (.*);
    sram_check #(.ADDR_BITS(8), .USE_PORT1(1), .NAME("sram_256x32 with port 1")) u_256_dual (.*);
    sram_check #(.ADDR_BITS(8), .USE_PORT1(0), .NAME("sram_256x32")) u_256_single (.*);

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    initial begin
        // settle the input flops before any check
        cycles(4);
        started = 1'b1;

        phase = PHASE_FILL;
        cycles(520);
        phase = PHASE_RANDOM;
        cycles(4000);

        // Shift opens every gate, and the forced selects must keep the array as it was.
        phase = PHASE_QUIET;
        cycles(4);
        phase = PHASE_SCAN;
        scan_mode = 1'b1;
        scan_en = 1'b1;
        cycles(200);
        phase = PHASE_QUIET;
        cycles(3);
        scan_en = 1'b0;
        cycles(3);
        scan_mode = 1'b0;
        cycles(3);

        phase = PHASE_RANDOM;
        cycles(2000);
        phase = PHASE_QUIET;
        cycles(6);

        $display("sram_512x32 with port 1: %0d reads checked (%0d wrong), %0d port 0 and %0d port 1 edges in %0d cycles (%0d clock faults)",
                 u_512_dual.reads_checked, u_512_dual.misses[1], u_512_dual.edges0, u_512_dual.edges1, cycle_count, u_512_dual.misses[0]);
        $display("sram_512x32: %0d reads checked (%0d wrong), %0d port 0 and %0d port 1 edges in %0d cycles (%0d clock faults)",
                 u_512_single.reads_checked, u_512_single.misses[1], u_512_single.edges0, u_512_single.edges1, cycle_count, u_512_single.misses[0]);
        $display("sram_256x32 with port 1: %0d reads checked (%0d wrong), %0d port 0 and %0d port 1 edges in %0d cycles (%0d clock faults)",
                 u_256_dual.reads_checked, u_256_dual.misses[1], u_256_dual.edges0, u_256_dual.edges1, cycle_count, u_256_dual.misses[0]);
        $display("sram_256x32: %0d reads checked (%0d wrong), %0d port 0 and %0d port 1 edges in %0d cycles (%0d clock faults)",
                 u_256_single.reads_checked, u_256_single.misses[1], u_256_single.edges0, u_256_single.edges1, cycle_count, u_256_single.misses[0]);
        passed = u_512_dual.passed + u_512_single.passed + u_256_dual.passed + u_256_single.passed;
        failed = u_512_dual.failed + u_512_single.failed + u_256_dual.failed + u_256_single.failed;
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $error("SRAM wrapper bench failed");
        $finish;
    end

endmodule

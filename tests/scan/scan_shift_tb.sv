`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int HALF_PERIOD_NS = 25;
    localparam int FABRIC_DELAY_NS = 10;

    reg        clk = 1'b0;
    reg        fabric_clk = 1'b0;
    reg  [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;

    always #(HALF_PERIOD_NS) clk = ~clk;

    // The fabric clock trails the core clock, so a chain that passes from a
    // core register to a fabric register skips a stage and comes out short.
    always @(clk) fabric_clk <= #(FABRIC_DELAY_NS) clk;

    ekf_tracker dut (
        .core_clk     (clk),
        .core_rst_n   (1'b1),
        .fabric_clk   (fabric_clk),
        .fabric_rst_n (1'b1),
        .est_valid    (),
        .est_ready    (1'b0),
        .est_last     (),
        .est_data     (),
        .probe_valid  (1'b0),
        .probe_ready  (),
        .probe_last   (1'b0),
        .probe_data   (32'd0),
        .ahb_hsel     (1'b0),
        .ahb_haddr    (16'd0),
        .ahb_htrans   (2'd0),
        .ahb_hwrite   (1'b0),
        .ahb_hsize    (3'd2),
        .ahb_hwdata   (32'd0),
        .ahb_hready   (1'b1),
        .ahb_hrdata   (),
        .ahb_hreadyout(),
        .ahb_hresp    (),
        .scan_en      (1'b1),
        .scan_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    int length [CHAINS];
    int longest;
    int flush;
    int words;
    int stream_length;

    // Each chain gets a leading run of zeros, a walking one, a counter of
    // 16-bit words carrying the chain number and the word index, and a walking
    // zero. The chain number lets a connection that crosses into another chain
    // fail even where both chains keep their lengths.
    function automatic bit stream_bit(int chain, int t);
        int offset;
        bit [15:0] word;
        if (t < flush) return 1'b0;
        offset = t - flush;
        if (offset == 0) return 1'b1;
        if (offset < 16) return 1'b0;
        offset -= 16;
        if (offset < 16 * words) begin
            word = {chain[3:0], 12'(offset / 16)};
            return word[15 - offset % 16];
        end
        offset -= 16 * words;
        if (offset < 16) return 1'b1;
        if (offset == 16) return 1'b0;
        if (offset < 33) return 1'b1;
        return 1'b0;
    endfunction

    int mismatches [CHAINS];
    int first_bad [CHAINS];
    bit first_expect [CHAINS];
    logic first_got [CHAINS];
    int one_seen [CHAINS];

    initial begin
        int cycles;
        int failed;

        // chain lengths
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            string name;
            name = $sformatf("length%0d=%%d", c);
            if (!$value$plusargs(name, length[c]) || length[c] < 1) begin
                $display("SCAN FAIL: no length for chain %0d", c);
                $finish;
            end
            if (length[c] > longest) longest = length[c];
            mismatches[c] = 0;
            first_bad[c] = -1;
            one_seen[c] = -1;
        end
        flush = longest + 16;
        words = (longest + 15) / 16 + 2;
        stream_length = flush + 16 + 16 * words + 49;
        cycles = stream_length + longest;

        // shift
        for (int c = 0; c < CHAINS; c++) scan_in[c] = stream_bit(c, 0);
        for (int k = 0; k < cycles; k++) begin
            @(posedge clk);
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                int t;
                bit expect_bit;
                t = k - length[c] + 1;
                if (t >= 0 && t < stream_length) begin
                    expect_bit = stream_bit(c, t);
                    if (scan_out[c] !== expect_bit) begin
                        if (mismatches[c] == 0) begin
                            first_bad[c] = t;
                            first_expect[c] = expect_bit;
                            first_got[c] = scan_out[c];
                        end
                        mismatches[c]++;
                    end
                end
                if (one_seen[c] < 0 && k >= flush && scan_out[c] === 1'b1) one_seen[c] = k - flush + 1;
                scan_in[c] = stream_bit(c, k + 1);
            end
        end

        // per chain verdict
        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (mismatches[c] == 0) begin
                $display("PASS chain %0d: %0d registers, walking one out after %0d cycles, %0d bits matched",
                         c, length[c], one_seen[c], stream_length);
            end else begin
                failed++;
                $display("FAIL chain %0d: %0d registers, walking one out after %0d cycles, %0d of %0d bits wrong, first at bit %0d (expected %b, got %b)",
                         c, length[c], one_seen[c], mismatches[c], stream_length, first_bad[c], first_expect[c], first_got[c]);
            end
        end
        $display("%0d cycles at %0d ns", cycles, 2 * HALF_PERIOD_NS);
        if (failed == 0) $display("SCAN PASS");
        else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule

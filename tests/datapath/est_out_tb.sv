module est_out_tb;

    localparam FRAMES = 80;
    localparam ENTRIES = FRAMES * 12;
    // cycles from est_in_valid to the unit's drop decision for that estimate
    localparam DECISION_DELAY = 19;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    reg         est_in_valid = 1'b0;
    reg  [3:0]  est_in_mode = 4'd0;
    reg  [23:0] est_in_xi = 24'd0;
    reg  [23:0] est_in_xq = 24'd0;
    reg  [23:0] est_in_omega = 24'd0;
    reg  [23:0] est_in_gamma = 24'd0;
    reg         est_ready = 1'b0;
    wire        est_valid;
    wire        est_last;
    wire [63:0] est_data;
    wire        est_drop;
    wire        est_frame_done;

    est_out u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .est_in_valid   (est_in_valid),
        .est_in_mode    (est_in_mode),
        .est_in_xi      (est_in_xi),
        .est_in_xq      (est_in_xq),
        .est_in_omega   (est_in_omega),
        .est_in_gamma   (est_in_gamma),
        .est_valid      (est_valid),
        .est_ready      (est_ready),
        .est_last       (est_last),
        .est_data       (est_data),
        .est_drop       (est_drop),
        .est_frame_done (est_frame_done)
    );

    reg [95:0] inputs [0:ENTRIES-1];
    reg [63:0] expected [0:ENTRIES-1];

    integer errors = 0;
    longint cycle = 0;

    // decision cycle of each frame's mode 0, and the model of the frame on offer
    longint decision_cycle [0:FRAMES-1];
    integer decided = 0;
    integer offer_frame = -1;
    integer offer_taken = 12;
    integer drops_expected = 0;
    integer drops_seen = 0;
    integer frames_done_seen = 0;
    integer frames_delivered = 0;
    integer beats_seen = 0;
    bit     valid_seen_in_reset = 0;

    // stall pattern by phase of the run
    integer phase_of_run = 0;
    integer stall_left = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (decided < FRAMES && decision_cycle[decided] == cycle) begin
            if (offer_taken == 12) begin
                offer_frame = decided;
                offer_taken = 0;
            end else begin
                drops_expected = drops_expected + 1;
            end
            decided = decided + 1;
        end

        if (est_valid && est_ready) begin
            beats_seen = beats_seen + 1;
            if (offer_frame < 0 || offer_taken >= 12) begin
                $error("beat %0d with no frame on offer", beats_seen);
                errors = errors + 1;
            end else begin
                if (est_data !== expected[offer_frame * 12 + offer_taken]) begin
                    $error("frame %0d mode %0d: est_data %h, model %h", offer_frame, offer_taken,
                           est_data, expected[offer_frame * 12 + offer_taken]);
                    errors = errors + 1;
                end
                if (est_last !== (offer_taken == 11)) begin
                    $error("frame %0d mode %0d: est_last %b", offer_frame, offer_taken, est_last);
                    errors = errors + 1;
                end
                offer_taken = offer_taken + 1;
                if (offer_taken == 12) begin
                    frames_delivered = frames_delivered + 1;
                end
            end
        end
        if (est_drop) begin
            drops_seen = drops_seen + 1;
        end
        if (est_frame_done) begin
            frames_done_seen = frames_done_seen + 1;
        end

        // est_ready: always high, then random, then long stalls
        if (phase_of_run == 0) begin
            est_ready <= 1'b1;
        end else if (phase_of_run == 1) begin
            est_ready <= ($urandom_range(0, 1) == 1);
        end else if (phase_of_run == 3) begin
            // hold the last beat of the frame on offer until the next decision,
            // or the cycle before it, so that both sides of the rule are met
            if (offer_taken == 11 && decided < FRAMES) begin
                est_ready <= (decision_cycle[decided] > 0) && (cycle + 1 >= decision_cycle[decided] - (decided % 2));
            end else begin
                est_ready <= 1'b1;
            end
        end else begin
            if (stall_left > 0) begin
                stall_left <= stall_left - 1;
                est_ready <= 1'b0;
            end else begin
                est_ready <= 1'b1;
                if ($urandom_range(0, 99) == 0) begin
                    stall_left <= $urandom_range(100, 1500);
                end
            end
        end
    end

    // data is held while est_valid is high and est_ready low
    reg        held_valid = 1'b0;
    reg [63:0] held_data;

    always @(posedge clk) begin
        if (held_valid && est_valid && est_data !== held_data) begin
            $error("est_data changed while waiting for est_ready");
            errors = errors + 1;
        end
        held_valid <= est_valid & ~est_ready;
        held_data <= est_data;
    end

    integer n;
    integer gap;

    initial begin
        $readmemh("est_inputs.hex", inputs);
        $readmemh("est_expected.hex", expected);
        for (n = 0; n < FRAMES; n = n + 1) begin
            decision_cycle[n] = -1;
        end

        // est_valid low in reset
        repeat (5) begin
            @(negedge clk);
            if (est_valid !== 1'b0) begin
                valid_seen_in_reset = 1;
            end
        end
        rst_n = 1'b1;

        for (n = 0; n < ENTRIES; n = n + 1) begin
            if (n == 20 * 12) begin
                phase_of_run = 1;
            end
            if (n == 40 * 12) begin
                phase_of_run = 2;
            end
            if (n == 60 * 12) begin
                phase_of_run = 3;
            end
            gap = (n % 12 == 0) ? $urandom_range(24, 200) : $urandom_range(24, 40);
            repeat (gap - 1) @(negedge clk);
            est_in_valid = 1'b1;
            est_in_mode = n % 12;
            est_in_xi = inputs[n][23:0];
            est_in_xq = inputs[n][47:24];
            est_in_omega = inputs[n][71:48];
            est_in_gamma = inputs[n][95:72];
            if (n % 12 == 0) begin
                decision_cycle[n / 12] = cycle + DECISION_DELAY;
            end
            @(negedge clk);
            est_in_valid = 1'b0;
        end

        phase_of_run = 0;
        repeat (3000) @(posedge clk);

        if (valid_seen_in_reset) begin
            $error("est_valid high in reset");
            errors = errors + 1;
        end
        if (drops_seen != drops_expected) begin
            $error("est_drop pulses %0d, expected %0d", drops_seen, drops_expected);
            errors = errors + 1;
        end
        if (frames_delivered + drops_expected != FRAMES) begin
            $error("%0d frames delivered and %0d dropped of %0d", frames_delivered, drops_expected, FRAMES);
            errors = errors + 1;
        end
        if (frames_done_seen != frames_delivered) begin
            $error("est_frame_done pulses %0d, frames delivered %0d", frames_done_seen, frames_delivered);
            errors = errors + 1;
        end
        $display("est_out: %0d frames, %0d delivered, %0d dropped, %0d beats, %0d errors",
                 FRAMES, frames_delivered, drops_expected, beats_seen, errors);
        if (errors == 0) begin
            $display("PASS est_out");
        end else begin
            $display("FAIL est_out");
        end
        $finish;
    end

endmodule

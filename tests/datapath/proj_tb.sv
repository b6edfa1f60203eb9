module proj_tb;

    localparam FRAMES = 40;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    // probe source
    reg         probe_valid = 1'b0;
    reg         probe_last = 1'b0;
    reg  [31:0] probe_data = 32'd0;
    wire        probe_ready;
    reg  [1:0]  geom_sel = 2'd0;
    reg  [1:0]  bank_sel = 2'd0;

    wire        frame_start;
    wire [1:0]  frame_geom;
    wire [1:0]  frame_bank;
    wire        frame_discard;
    wire [1:0]  discard_geom;
    wire [1:0]  discard_bank;
    wire        frame_accepted;
    wire        frame_ready;
    wire [2:0]  ready_slot;
    wire [1:0]  ready_geom;
    wire [1:0]  ready_bank;
    wire        frame_take;
    wire        proj_busy;
    wire [8:0]  proj_cycles_left;
    wire        slot_free;
    wire [2:0]  free_slot;
    wire        geom_release;
    wire [1:0]  release_geom;
    wire        proj_ring_en;
    wire [7:0]  proj_ring_addr;
    wire        ring_en;
    wire        ring_we;
    wire [7:0]  ring_addr;
    wire [31:0] ring_wdata;
    wire [31:0] ring_rdata;
    wire [5:0]  mat_en;
    wire [53:0] mat_addr;
    wire [191:0] mat_rdata;
    wire        meas_valid;
    wire [3:0]  meas_mode;
    wire [23:0] meas_i;
    wire [23:0] meas_q;
    wire [1:0]  meas_bank;
    wire        meas_last;

    probe_in u_in (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .probe_valid      (probe_valid),
        .probe_ready      (probe_ready),
        .probe_last       (probe_last),
        .probe_data       (probe_data),
        .cfg_enable       (1'b1),
        .cfg_geom_sel     (geom_sel),
        .cfg_bank_sel     (bank_sel),
        .frame_start      (frame_start),
        .frame_geom       (frame_geom),
        .frame_bank       (frame_bank),
        .frame_discard    (frame_discard),
        .discard_geom     (discard_geom),
        .discard_bank     (discard_bank),
        .frame_accepted   (frame_accepted),
        .frame_ready      (frame_ready),
        .ready_slot       (ready_slot),
        .ready_geom       (ready_geom),
        .ready_bank       (ready_bank),
        .frame_take       (frame_take),
        .proj_busy        (proj_busy),
        .proj_cycles_left (proj_cycles_left),
        .slot_free        (slot_free),
        .free_slot        (free_slot),
        .proj_ring_en     (proj_ring_en),
        .proj_ring_addr   (proj_ring_addr),
        .host_ring_wait   (1'b0),
        .dp_ring_en       (ring_en),
        .dp_ring_we       (ring_we),
        .dp_ring_addr     (ring_addr),
        .dp_ring_wdata    (ring_wdata)
    );

    proj_array u_proj (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .frame_ready      (frame_ready),
        .ready_slot       (ready_slot),
        .ready_geom       (ready_geom),
        .ready_bank       (ready_bank),
        .frame_take       (frame_take),
        .proj_busy        (proj_busy),
        .proj_cycles_left (proj_cycles_left),
        .slot_free        (slot_free),
        .free_slot        (free_slot),
        .geom_release     (geom_release),
        .release_geom     (release_geom),
        .proj_ring_en     (proj_ring_en),
        .proj_ring_addr   (proj_ring_addr),
        .ring_rdata       (ring_rdata),
        .dp_mat_en        (mat_en),
        .dp_mat_addr      (mat_addr),
        .mat0_rdata       (mat_rdata[31:0]),
        .mat1_rdata       (mat_rdata[63:32]),
        .mat2_rdata       (mat_rdata[95:64]),
        .mat3_rdata       (mat_rdata[127:96]),
        .mat4_rdata       (mat_rdata[159:128]),
        .mat5_rdata       (mat_rdata[191:160]),
        .meas_valid       (meas_valid),
        .meas_mode        (meas_mode),
        .meas_i           (meas_i),
        .meas_q           (meas_q),
        .meas_bank        (meas_bank),
        .meas_last        (meas_last)
    );

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : g_mat
            sram_512x32 u_mat (
                .clk       (clk),
                .scan_mode (1'b0),
                .en0       (mat_en[g]),
                .we0       (1'b0),
                .addr0     (mat_addr[9*g+8:9*g]),
                .wdata0    (32'd0),
                .rdata0    (mat_rdata[32*g+31:32*g]),
                .en1       (1'b0),
                .addr1     (9'd0),
                .rdata1    ()
            );
        end
    endgenerate

    sram_256x32 u_ring (
        .clk       (clk),
        .scan_mode (1'b0),
        .en0       (ring_en),
        .we0       (ring_we),
        .addr0     (ring_addr),
        .wdata0    (ring_wdata),
        .rdata0    (ring_rdata),
        .en1       (1'b0),
        .addr1     (8'd0),
        .rdata1    ()
    );

    reg [31:0] beats [0:FRAMES*32-1];
    reg [7:0]  selects [0:FRAMES-1];
    reg [47:0] expected [0:FRAMES*12-1];

    integer errors = 0;
    longint cycle = 0;

    // estimate side
    integer meas_count = 0;
    integer meas_frame = 0;
    longint last_done [0:FRAMES-1];
    longint final_beat_cycle [0:FRAMES-1];
    integer accepted_count = 0;
    integer started_count = 0;
    integer release_count = 0;
    integer free_count = 0;
    integer take_count = 0;
    integer max_latency = 0;
    integer max_buffer = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (u_in.u_fifo.count > max_buffer) max_buffer = u_in.u_fifo.count;
        if (meas_valid) begin
            if (meas_frame >= FRAMES) begin
                $error("measurement beyond the last frame");
                errors = errors + 1;
            end else begin
                if (meas_mode != meas_count % 12 || meas_last != (meas_count % 12 == 11)
                        || meas_bank != selects[meas_frame][5:4]) begin
                    $error("frame %0d: mode %0d last %b bank %0d out of order", meas_frame, meas_mode,
                           meas_last, meas_bank);
                    errors = errors + 1;
                end
                if ({meas_q, meas_i} !== expected[meas_count]) begin
                    $error("frame %0d mode %0d: z %h %h, model %h %h", meas_frame, meas_mode, meas_i, meas_q,
                           expected[meas_count][23:0], expected[meas_count][47:24]);
                    errors = errors + 1;
                end
                meas_count = meas_count + 1;
                if (meas_last) begin
                    last_done[meas_frame] = cycle;
                    if (cycle - final_beat_cycle[meas_frame] > max_latency) begin
                        max_latency = cycle - final_beat_cycle[meas_frame];
                    end
                    meas_frame = meas_frame + 1;
                end
            end
        end
        if (frame_take) begin
            if (ready_geom != selects[take_count][1:0] || ready_bank != selects[take_count][5:4]) begin
                $error("frame %0d taken with set %0d bank %0d", take_count, ready_geom, ready_bank);
                errors = errors + 1;
            end
            take_count = take_count + 1;
        end
        if (frame_accepted) accepted_count = accepted_count + 1;
        if (frame_start) started_count = started_count + 1;
        if (geom_release) release_count = release_count + 1;
        if (slot_free) free_count = free_count + 1;
        if (frame_discard) begin
            $error("frame discarded");
            errors = errors + 1;
        end
    end

    // beat 31 only under the latency guard; probe_ready never low inside a frame
    integer beat_index = 0;
    integer offered_frame = 0;
    integer full_cycles = 0;

    always @(posedge clk) begin
        if (rst_n && probe_valid && !probe_ready && u_in.u_fifo.full) begin
            full_cycles = full_cycles + 1;
        end else if (rst_n && probe_valid && !probe_ready && beat_index != 0 && beat_index != 31) begin
            $error("probe_ready low at beat %0d", beat_index);
            errors = errors + 1;
        end
        if (probe_valid && probe_ready) begin
            if (beat_index == 31 && !(!u_in.pending && (!proj_busy || proj_cycles_left <= 256))) begin
                $error("beat 31 taken against the latency guard");
                errors = errors + 1;
            end
            if (beat_index == 0 && offered_frame + 1 < FRAMES) begin
                geom_sel <= selects[offered_frame + 1][1:0];
                bank_sel <= selects[offered_frame + 1][5:4];
            end
            if (beat_index == 31) begin
                final_beat_cycle[offered_frame] = cycle;
                offered_frame = offered_frame + 1;
            end
            beat_index = (beat_index + 1) % 32;
        end
    end

    integer n;
    integer i;
    integer style;

    // Inputs change at the falling edge, and probe_ready, which does not
    // depend on probe_valid, is read there too.
    task offer_frame(input integer frame, input integer style);
        for (i = 0; i < 32; i = i + 1) begin
            @(negedge clk);
            if (style == 1) begin
                probe_valid = 1'b0;
                repeat ($urandom_range(0, 3)) @(negedge clk);
            end
            probe_valid = 1'b1;
            probe_data = beats[frame * 32 + i];
            probe_last = (i == 31);
            while (!probe_ready) @(negedge clk);
        end
        @(negedge clk);
        probe_valid = 1'b0;
        probe_last = 1'b0;
    endtask

    longint start_cycle;

    initial begin
        $readmemh("probe_beats.hex", beats);
        $readmemh("probe_select.hex", selects);
        $readmemh("meas_expected.hex", expected);
        // the wrappers' input flops start unknown and may write once, so the
        // images are loaded after the first clock edges
        repeat (3) @(posedge clk);
        $readmemh("mat0.hex", g_mat[0].u_mat.u_macro.u_model.mem);
        $readmemh("mat1.hex", g_mat[1].u_mat.u_macro.u_model.mem);
        $readmemh("mat2.hex", g_mat[2].u_mat.u_macro.u_model.mem);
        $readmemh("mat3.hex", g_mat[3].u_mat.u_macro.u_model.mem);
        $readmemh("mat4.hex", g_mat[4].u_mat.u_macro.u_model.mem);
        $readmemh("mat5.hex", g_mat[5].u_mat.u_macro.u_model.mem);

        geom_sel = selects[0][1:0];
        bank_sel = selects[0][5:4];
        repeat (5) @(posedge clk);
        if (probe_ready !== 1'b0) begin
            $error("probe_ready high in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        // flood, random gaps, one frame every 400 cycles, flood again
        for (n = 0; n < FRAMES; n = n + 1) begin
            style = (n < 10 || n >= 30) ? 0 : (n < 20 ? 1 : 2);
            if (style == 2) begin
                start_cycle = cycle;
                offer_frame(n, style);
                while (cycle < start_cycle + 400) @(negedge clk);
            end else begin
                offer_frame(n, style);
            end
        end
        repeat (1500) @(posedge clk);

        if (meas_frame != FRAMES || accepted_count != FRAMES || started_count != FRAMES
                || release_count != FRAMES || free_count != FRAMES || take_count != FRAMES) begin
            $error("frames: measured %0d accepted %0d started %0d released %0d freed %0d taken %0d",
                   meas_frame, accepted_count, started_count, release_count, free_count, take_count);
            errors = errors + 1;
        end
        if (last_done[9] - last_done[3] != 6 * 384) begin
            $error("flood: %0d cycles for 6 frames", last_done[9] - last_done[3]);
            errors = errors + 1;
        end
        $display("FIGURE projection_frame_cycles %0d", (last_done[9] - last_done[3]) / 6);
        $display("FIGURE projection_latency_cycles %0d", max_latency);
        $display("FIGURE write_buffer_peak %0d", max_buffer);
        $display("FIGURE write_buffer_full_cycles %0d", full_cycles);
        $display("proj: %0d frames, %0d measurements, %0d errors", meas_frame, meas_count, errors);
        if (errors == 0) begin
            $display("PASS proj");
        end else begin
            $display("FAIL proj");
        end
        $finish;
    end

endmodule

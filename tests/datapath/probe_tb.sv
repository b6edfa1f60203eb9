module probe_tb;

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
    reg         cfg_enable = 1'b0;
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
        .cfg_enable       (cfg_enable),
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
    reg [47:0] expected [0:FRAMES*12-1];
    reg [7:0]  selects [0:FRAMES-1];

    integer errors = 0;
    longint cycle = 0;

    // groups offered: good frames, early probe_last, missing probe_last
    localparam GROUPS = 90;
    localparam GOOD = 0;
    localparam SHORT = 1;
    localparam LONG = 2;

    integer group_kind [0:GROUPS-1];
    integer group_frame [0:GROUPS-1];
    integer group_length [0:GROUPS-1];
    reg [5:0] group_select [0:GROUPS-1];
    integer good_frames = 0;
    integer discards_expected = 0;
    integer good_order [0:GROUPS-1];

    // reference framing state, advanced on every handshake
    integer ref_beat = 0;
    bit     ref_dropping = 0;
    integer ref_group = 0;
    integer starts = 0;
    integer accepts = 0;
    integer discards = 0;
    integer max_fifo = 0;
    integer guard_holds = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (u_in.u_fifo.count > max_fifo) max_fifo = u_in.u_fifo.count;

        // probe_ready is low only between frames with ENABLE low, at beat 0 with
        // no free slot, or at beat 31 under the guard
        if (rst_n && u_in.active) begin
            if (ref_dropping) begin
                if (!probe_ready) begin
                    $error("probe_ready low while dropping");
                    errors = errors + 1;
                end
            end else if (u_in.u_fifo.full) begin
                if (probe_ready) begin
                    $error("probe_ready high with the write buffer full");
                    errors = errors + 1;
                end
            end else if (ref_beat == 0) begin
                if (probe_ready !== (cfg_enable && !u_in.slot_busy[u_in.write_slot])) begin
                    $error("probe_ready %b at beat 0 with ENABLE %b", probe_ready, cfg_enable);
                    errors = errors + 1;
                end
            end else if (ref_beat == 31) begin
                if (probe_ready !== (!u_in.pending && (!proj_busy || proj_cycles_left <= 192))) begin
                    $error("probe_ready %b at beat 31 against the latency guard", probe_ready);
                    errors = errors + 1;
                end
                if (probe_valid && !probe_ready) guard_holds = guard_holds + 1;
            end else if (!probe_ready) begin
                $error("probe_ready low at beat %0d (group %0d kind %0d, dut beat %0d dropping %b, buffer %0d)", ref_beat, ref_group, group_kind[ref_group], u_in.beat, u_in.dropping, u_in.u_fifo.count);
                errors = errors + 1;
            end
        end

        if (frame_start) begin
            starts = starts + 1;
            if ({frame_bank, 2'd0, frame_geom} !== group_select[ref_group][5:0]) begin
                $error("group %0d started with set %0d bank %0d", ref_group, frame_geom, frame_bank);
                errors = errors + 1;
            end
        end
        if (frame_accepted) accepts = accepts + 1;
        if (frame_discard) begin
            discards = discards + 1;
            if (group_kind[ref_group] == GOOD) begin
                $error("good group %0d discarded", ref_group);
                errors = errors + 1;
            end
            if ({discard_bank, 2'd0, discard_geom} !== group_select[ref_group][5:0]) begin
                $error("group %0d discarded with set %0d bank %0d", ref_group, discard_geom, discard_bank);
                errors = errors + 1;
            end
        end

        if (probe_valid && probe_ready) begin
            if (ref_dropping) begin
                if (probe_last) begin
                    ref_dropping = 0;
                    ref_group = ref_group + 1;
                end
            end else if (ref_beat == 31) begin
                ref_beat = 0;
                if (probe_last) begin
                    ref_group = ref_group + 1;
                end else begin
                    ref_dropping = 1;
                end
            end else if (probe_last) begin
                ref_beat = 0;
                ref_group = ref_group + 1;
            end else begin
                ref_beat = ref_beat + 1;
            end
            if (ref_group < GROUPS && ref_beat == 0 && !ref_dropping) begin
                geom_sel <= group_select[ref_group][1:0];
                bank_sel <= group_select[ref_group][5:4];
            end
        end
    end

    // measurements of good frames only, in order
    integer meas_count = 0;

    always @(posedge clk) begin
        if (meas_valid) begin
            if (meas_count >= good_frames * 12) begin
                $error("measurement beyond the good frames");
                errors = errors + 1;
            end else if ({meas_q, meas_i} !== expected[good_order[meas_count / 12] * 12 + meas_count % 12]
                    || meas_mode != meas_count % 12
                    || meas_bank != selects[good_order[meas_count / 12]][5:4]) begin
                $error("good frame %0d mode %0d: z %h %h", meas_count / 12, meas_mode, meas_i, meas_q);
                errors = errors + 1;
            end
            meas_count = meas_count + 1;
        end
    end

    integer n;
    integer i;
    integer frame;
    integer flood;

    task offer_beat(input [31:0] data, input last);
        @(negedge clk);
        if (!flood) begin
            probe_valid = 1'b0;
            repeat ($urandom_range(0, 2)) @(negedge clk);
        end
        probe_valid = 1'b1;
        probe_data = data;
        probe_last = last;
        while (!probe_ready) @(negedge clk);
    endtask

    initial begin
        $readmemh("probe_beats.hex", beats);
        $readmemh("meas_expected.hex", expected);
        $readmemh("probe_select.hex", selects);
        repeat (3) @(posedge clk);
        $readmemh("mat0.hex", g_mat[0].u_mat.u_macro.u_model.mem);
        $readmemh("mat1.hex", g_mat[1].u_mat.u_macro.u_model.mem);
        $readmemh("mat2.hex", g_mat[2].u_mat.u_macro.u_model.mem);
        $readmemh("mat3.hex", g_mat[3].u_mat.u_macro.u_model.mem);
        $readmemh("mat4.hex", g_mat[4].u_mat.u_macro.u_model.mem);
        $readmemh("mat5.hex", g_mat[5].u_mat.u_macro.u_model.mem);

        // plan the groups
        frame = 0;
        for (n = 0; n < GROUPS; n = n + 1) begin
            i = $urandom_range(0, 9);
            group_kind[n] = (i < 6 || frame >= FRAMES) ? GOOD : (i < 8 ? SHORT : LONG);
            if (frame >= FRAMES) group_kind[n] = SHORT;
            group_select[n] = {$urandom_range(0, 2), 2'd0, $urandom_range(0, 3)};
            if (group_kind[n] == GOOD) begin
                group_select[n] = selects[frame][5:0];
                group_frame[n] = frame;
                good_order[good_frames] = frame;
                good_frames = good_frames + 1;
                frame = frame + 1;
            end else begin
                group_frame[n] = $urandom_range(0, FRAMES - 1);
                discards_expected = discards_expected + 1;
                group_length[n] = (group_kind[n] == SHORT) ? $urandom_range(1, 31) : $urandom_range(1, 6);
            end
        end
        geom_sel = group_select[0][1:0];
        bank_sel = group_select[0][5:4];

        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (probe_ready !== 1'b0) begin
            $error("probe_ready high with ENABLE low");
            errors = errors + 1;
        end
        cfg_enable = 1'b1;

        for (n = 0; n < GROUPS; n = n + 1) begin
            flood = (n % 20) < 10;
            if (group_kind[n] == GOOD) begin
                for (i = 0; i < 32; i = i + 1) begin
                    offer_beat(beats[group_frame[n] * 32 + i], i == 31);
                    // ENABLE falling inside a frame never stops it
                    if (i == 5 && n % 7 == 3) cfg_enable = 1'b0;
                end
            end else if (group_kind[n] == SHORT) begin
                for (i = 0; i < group_length[n]; i = i + 1) begin
                    offer_beat($urandom, i == group_length[n] - 1);
                end
            end else begin
                for (i = 0; i < 32 + group_length[n]; i = i + 1) begin
                    offer_beat($urandom, i == 31 + group_length[n]);
                    // dropped beats are taken whatever ENABLE holds
                    if (i == 32) cfg_enable = 1'b0;
                end
            end
            @(negedge clk);
            probe_valid = 1'b0;
            probe_last = 1'b0;
            if (!cfg_enable) begin
                repeat ($urandom_range(5, 60)) @(negedge clk);
                cfg_enable = 1'b1;
            end
        end
        repeat (2000) @(posedge clk);

        if (starts != GROUPS || accepts != good_frames || discards != discards_expected
                || meas_count != good_frames * 12) begin
            $error("groups %0d: started %0d, accepted %0d of %0d, discarded %0d of %0d, measurements %0d",
                   GROUPS, starts, accepts, good_frames, discards, discards_expected, meas_count);
            errors = errors + 1;
        end
        if (guard_holds == 0) begin
            $error("the latency guard never held a beat");
            errors = errors + 1;
        end
        $display("probe: %0d groups, %0d good, %0d discarded, guard held %0d cycles, write buffer peak %0d, %0d errors",
                 GROUPS, good_frames, discards, guard_holds, max_fifo, errors);
        if (errors == 0) begin
            $display("PASS probe");
        end else begin
            $display("FAIL probe");
        end
        $finish;
    end

endmodule

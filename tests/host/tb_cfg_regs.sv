`timescale 1ns/1ps

module tb_cfg_regs;

    localparam logic [3:0] OFFSET_CTRL = 4'h0;
    localparam logic [3:0] OFFSET_SELECT = 4'h1;
    localparam logic [3:0] OFFSET_SEED_CLEAR = 4'h2;
    localparam logic [3:0] OFFSET_FRAMES = 4'h5;
    localparam logic [3:0] OFFSET_ERRORS = 4'h6;
    localparam logic [3:0] OFFSET_VERSION = 4'h7;

    localparam logic [31:0] VERSION = 32'h00E4_0002;
    localparam int LIMIT = 16'hFFFF;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #6.25 clk = ~clk;

    logic        host_en = 1'b0;
    logic        host_we = 1'b0;
    logic [3:0]  host_offset = OFFSET_ERRORS;
    logic [31:0] host_wdata = 32'd0;
    wire  [31:0] host_rdata;
    wire         host_err;

    logic        frame_start = 1'b0;
    logic [1:0]  frame_geom = 2'd0;
    logic [1:0]  frame_bank = 2'd0;
    logic        frame_discard = 1'b0;
    logic        frame_accepted = 1'b0;
    logic        est_drop = 1'b0;
    logic        est_frame_done = 1'b0;

    wire         cfg_enable;
    wire [1:0]   cfg_geom_sel;
    wire [1:0]   cfg_bank_sel;
    wire [11:0]  seed_clear;
    wire [3:0]   geom_in_use;
    wire [2:0]   bank_in_use;
    wire         state_write_ok;

    // a discard always comes with its own start here, so frames in flight and sets in use stay at zero
    cfg_regs u_cfg_regs (
        .clk            (clk),
        .rst_n          (rst_n),
        .host_en        (host_en),
        .host_we        (host_we),
        .host_offset    (host_offset),
        .host_wdata     (host_wdata),
        .host_rdata     (host_rdata),
        .host_err       (host_err),
        .cfg_enable     (cfg_enable),
        .cfg_geom_sel   (cfg_geom_sel),
        .cfg_bank_sel   (cfg_bank_sel),
        .frame_start    (frame_start),
        .frame_geom     (frame_geom),
        .frame_bank     (frame_bank),
        .frame_discard  (frame_discard),
        .discard_geom   (frame_geom),
        .discard_bank   (frame_bank),
        .frame_accepted (frame_accepted),
        .geom_release   (1'b0),
        .release_geom   (2'd0),
        .bank_release   (1'b0),
        .release_bank   (2'd0),
        .frame_done     (1'b0),
        .est_drop       (est_drop),
        .est_frame_done (est_frame_done),
        .seeded         (12'd0),
        .seed_clear     (seed_clear),
        .geom_in_use    (geom_in_use),
        .bank_in_use    (bank_in_use),
        .state_write_ok (state_write_ok)
    );

    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            if (failed < 30) $display("FAIL %0t: %s", $time, what);
        end
    endfunction

    // reference counts
    int accepted_count = 0;
    int delivered_count = 0;
    int dropped_count = 0;
    int framing_count = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_count <= 0;
            delivered_count <= 0;
            dropped_count <= 0;
            framing_count <= 0;
        end else begin
            if (frame_accepted) accepted_count <= accepted_count + 1;
            if (est_frame_done) delivered_count <= delivered_count + 1;
            if (est_drop) dropped_count <= dropped_count + 1;
            if (frame_discard) framing_count <= framing_count + 1;
        end
    end

    function automatic logic [15:0] held(input int count);
        return count > LIMIT ? 16'(LIMIT) : 16'(count);
    endfunction

    function automatic logic [31:0] frames_expected();
        return {16'(delivered_count), 16'(accepted_count)};
    endfunction

    function automatic logic [31:0] errors_expected();
        return {held(framing_count), held(dropped_count)};
    endfunction

    // FRAMES and ERRORS against the reference in every cycle that selects them
    bit watching = 1'b0;
    int cycles_watched = 0;
    int cycles_wrong = 0;

    always @(negedge clk) begin
        if (watching && rst_n) begin
            cycles_watched++;
            if (host_offset == OFFSET_FRAMES && host_rdata !== frames_expected()
                || host_offset == OFFSET_ERRORS && host_rdata !== errors_expected()) begin
                cycles_wrong++;
                if (cycles_wrong < 10)
                    $display("FAIL %0t: offset %h reads %h, expected FRAMES %h, ERRORS %h", $time, host_offset,
                             host_rdata, frames_expected(), errors_expected());
            end
        end
    end

    task automatic read_register(input logic [3:0] offset, output logic [31:0] data, output bit err);
        @(posedge clk);
        #1;
        host_offset = offset;
        host_en = 1'b1;
        host_we = 1'b0;
        @(negedge clk);
        data = host_rdata;
        err = host_err;
        @(posedge clk);
        #1;
        host_en = 1'b0;
    endtask

    task automatic expect_register(input logic [3:0] offset, input logic [31:0] want, input string what);
        logic [31:0] data;
        bit err;
        read_register(offset, data, err);
        check(!err && data === want, $sformatf("%s: offset %h reads %h (err %b), expected %h", what, offset, data,
                                               err, want));
    endtask

    task automatic write_register(input logic [3:0] offset, input logic [31:0] data, output bit err);
        @(posedge clk);
        #1;
        host_offset = offset;
        host_wdata = data;
        host_en = 1'b1;
        host_we = 1'b1;
        @(negedge clk);
        err = host_err;
        @(posedge clk);
        #1;
        host_en = 1'b0;
        host_we = 1'b0;
        host_offset = OFFSET_ERRORS;
    endtask

    // events held high for a number of cycles, one count per cycle, with FRAMES and ERRORS read alternately
    task automatic count_events(input int cycles, input bit drops, input bit discards, input bit frames);
        @(posedge clk);
        #1;
        watching = 1'b1;
        est_drop = drops;
        frame_start = discards;
        frame_discard = discards;
        frame_accepted = frames;
        est_frame_done = frames;
        for (int i = 0; i < cycles; i++) begin
            host_offset = i % 2 == 0 ? OFFSET_ERRORS : OFFSET_FRAMES;
            @(posedge clk);
            #1;
        end
        est_drop = 1'b0;
        frame_start = 1'b0;
        frame_discard = 1'b0;
        frame_accepted = 1'b0;
        est_frame_done = 1'b0;
        host_offset = OFFSET_ERRORS;
        @(negedge clk);
        watching = 1'b0;
    endtask

    task automatic reset_core();
        @(posedge clk);
        #3;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #3;
        rst_n = 1'b1;
    endtask

    task automatic test_reset_values();
        expect_register(OFFSET_FRAMES, 32'h0, "FRAMES reset value");
        expect_register(OFFSET_ERRORS, 32'h0, "ERRORS reset value");
        expect_register(OFFSET_VERSION, VERSION, "VERSION");
    endtask

    task automatic test_dropped_hold();
        count_events(65534, 1'b1, 1'b0, 1'b1);
        expect_register(OFFSET_ERRORS, 32'h0000_FFFE, "DROPPED after 65,534 drops");
        expect_register(OFFSET_FRAMES, 32'hFFFE_FFFE, "FRAMES after 65,534 frames");
        count_events(1, 1'b1, 1'b0, 1'b1);
        expect_register(OFFSET_ERRORS, 32'h0000_FFFF, "DROPPED after 65,535 drops");
        expect_register(OFFSET_FRAMES, 32'hFFFF_FFFF, "FRAMES after 65,535 frames");
        count_events(1, 1'b1, 1'b0, 1'b1);
        expect_register(OFFSET_ERRORS, 32'h0000_FFFF, "DROPPED holds after 65,536 drops");
        expect_register(OFFSET_FRAMES, 32'h0000_0000, "FRAMES wraps after 65,536 frames");
        count_events(4, 1'b1, 1'b0, 1'b1);
        expect_register(OFFSET_ERRORS, 32'h0000_FFFF, "DROPPED holds after 65,540 drops");
        expect_register(OFFSET_FRAMES, 32'h0004_0004, "FRAMES after 65,540 frames");
    endtask

    task automatic test_framing_hold();
        count_events(65534, 1'b0, 1'b1, 1'b0);
        expect_register(OFFSET_ERRORS, 32'hFFFE_FFFF, "FRAMING after 65,534 discards, DROPPED held");
        count_events(1, 1'b0, 1'b1, 1'b0);
        expect_register(OFFSET_ERRORS, 32'hFFFF_FFFF, "FRAMING after 65,535 discards");
        count_events(1, 1'b0, 1'b1, 1'b0);
        expect_register(OFFSET_ERRORS, 32'hFFFF_FFFF, "FRAMING holds after 65,536 discards");
        count_events(8, 1'b1, 1'b1, 1'b1);
        expect_register(OFFSET_ERRORS, 32'hFFFF_FFFF, "both fields hold with drops and discards together");
        expect_register(OFFSET_FRAMES, 32'h000C_000C, "FRAMES still counts with both fields held");
    endtask

    task automatic test_no_other_clear();
        bit err;
        write_register(OFFSET_ERRORS, 32'h0, err);
        check(err, "write to ERRORS refused");
        write_register(OFFSET_FRAMES, 32'h0, err);
        check(err, "write to FRAMES refused");
        write_register(OFFSET_CTRL, 32'h1, err);
        write_register(OFFSET_SELECT, 32'h12, err);
        write_register(OFFSET_SEED_CLEAR, 32'hFFF, err);
        write_register(OFFSET_CTRL, 32'h0, err);
        write_register(OFFSET_SELECT, 32'h0, err);
        expect_register(OFFSET_ERRORS, 32'hFFFF_FFFF, "ERRORS after host writes");
        expect_register(OFFSET_FRAMES, 32'h000C_000C, "FRAMES after host writes");
        reset_core();
        expect_register(OFFSET_ERRORS, 32'h0, "ERRORS after a core reset");
        expect_register(OFFSET_FRAMES, 32'h0, "FRAMES after a core reset");
    endtask

    // each field holds on its own count, whatever the other holds
    task automatic test_fields_apart();
        count_events(65540, 1'b0, 1'b1, 1'b0);
        expect_register(OFFSET_ERRORS, 32'hFFFF_0000, "FRAMING held, DROPPED at zero");
        count_events(3, 1'b1, 1'b0, 1'b0);
        expect_register(OFFSET_ERRORS, 32'hFFFF_0003, "DROPPED counts while FRAMING holds");
        reset_core();
        count_events(3, 1'b0, 1'b1, 1'b0);
        count_events(65540, 1'b1, 1'b0, 1'b0);
        expect_register(OFFSET_ERRORS, 32'h0003_FFFF, "FRAMING at 3 while DROPPED holds");
        count_events(2, 1'b0, 1'b1, 1'b0);
        expect_register(OFFSET_ERRORS, 32'h0005_FFFF, "FRAMING counts while DROPPED holds");
    endtask

    initial begin
        repeat (4) @(posedge clk);
        #3;
        rst_n = 1'b1;

        test_reset_values();
        test_dropped_hold();
        test_framing_hold();
        test_no_other_clear();
        test_fields_apart();

        check(cycles_wrong == 0, $sformatf("FRAMES and ERRORS equal the reference in %0d of %0d cycles",
                                           cycles_watched - cycles_wrong, cycles_watched));
        $display("%0d cycles watched", cycles_watched);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

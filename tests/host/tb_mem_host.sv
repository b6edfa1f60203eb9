`timescale 1ns/1ps

module tb_mem_host;

    localparam logic [15:0] CTRL = 16'h8000;
    localparam logic [15:0] SELECT = 16'h8004;
    localparam logic [15:0] SEED_CLEAR = 16'h8008;
    localparam logic [15:0] STATUS = 16'h800C;
    localparam logic [15:0] IN_USE = 16'h8010;
    localparam logic [15:0] FRAMES = 16'h8014;
    localparam logic [15:0] ERRORS = 16'h8018;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic fabric_alive = 1'b1;

    always #6.25 clk = ~clk;

    // request and response
    logic        req_valid = 1'b0;
    wire         req_ready;
    logic [48:0] req_data = 49'd0;
    wire         rsp_valid;
    logic        rsp_ready = 1'b1;
    wire  [32:0] rsp_data;

    // datapath side
    logic [5:0]  dp_mat_en = 6'd0;
    logic [53:0] dp_mat_addr = 54'd0;
    logic        dp_state_en = 1'b0;
    logic        dp_state_we = 1'b0;
    logic [8:0]  dp_state_addr = 9'd0;
    logic [31:0] dp_state_wdata = 32'd0;
    logic        dp_state_en1 = 1'b0;
    logic [8:0]  dp_state_addr1 = 9'd0;
    logic        dp_noise_en = 1'b0;
    logic [8:0]  dp_noise_addr = 9'd0;
    logic        dp_ring_en = 1'b0;
    logic        dp_ring_we = 1'b0;
    logic [7:0]  dp_ring_addr = 8'd0;
    logic [31:0] dp_ring_wdata = 32'd0;
    logic [11:0] modes_held = 12'd0;

    logic        frame_start = 1'b0;
    logic [1:0]  frame_geom = 2'd0;
    logic [1:0]  frame_bank = 2'd0;
    logic        frame_discard = 1'b0;
    logic [1:0]  discard_geom = 2'd0;
    logic [1:0]  discard_bank = 2'd0;
    logic        frame_accepted = 1'b0;
    logic        geom_release = 1'b0;
    logic [1:0]  release_geom = 2'd0;
    logic        bank_release = 1'b0;
    logic [1:0]  release_bank = 2'd0;
    logic        frame_done = 1'b0;
    logic        est_drop = 1'b0;
    logic        est_frame_done = 1'b0;
    logic [11:0] seeded = 12'd0;

    wire         cfg_en;
    wire         cfg_we;
    wire [3:0]   cfg_offset;
    wire [31:0]  cfg_wdata;
    wire [31:0]  cfg_rdata;
    wire         cfg_err;
    wire         cfg_enable;
    wire [1:0]   cfg_geom_sel;
    wire [1:0]   cfg_bank_sel;
    wire [11:0]  seed_clear;
    wire [3:0]   geom_in_use;
    wire [2:0]   bank_in_use;
    wire         state_write_ok;

    wire [5:0]   mat_en;
    wire [5:0]   mat_we;
    wire [53:0]  mat_addr;
    wire [31:0]  mat_wdata;
    wire [191:0] mat_rdata;
    wire         state_en0;
    wire         state_we0;
    wire [8:0]   state_addr0;
    wire [31:0]  state_wdata0;
    wire         state_en1;
    wire [8:0]   state_addr1;
    wire [31:0]  state_rdata0;
    wire [31:0]  state_rdata1;
    wire         noise_en;
    wire         noise_we;
    wire [8:0]   noise_addr;
    wire [31:0]  noise_wdata;
    wire [31:0]  noise_rdata;
    wire         ring_en;
    wire         ring_we;
    wire [7:0]   ring_addr;
    wire [31:0]  ring_wdata;
    wire [31:0]  ring_rdata;

    cfg_regs u_cfg_regs (
        .clk            (clk),
        .rst_n          (rst_n),
        .host_en        (cfg_en),
        .host_we        (cfg_we),
        .host_offset    (cfg_offset),
        .host_wdata     (cfg_wdata),
        .host_rdata     (cfg_rdata),
        .host_err       (cfg_err),
        .cfg_enable     (cfg_enable),
        .cfg_geom_sel   (cfg_geom_sel),
        .cfg_bank_sel   (cfg_bank_sel),
        .frame_start    (frame_start),
        .frame_geom     (frame_geom),
        .frame_bank     (frame_bank),
        .frame_discard  (frame_discard),
        .discard_geom   (discard_geom),
        .discard_bank   (discard_bank),
        .frame_accepted (frame_accepted),
        .geom_release   (geom_release),
        .release_geom   (release_geom),
        .bank_release   (bank_release),
        .release_bank   (release_bank),
        .frame_done     (frame_done),
        .est_drop       (est_drop),
        .est_frame_done (est_frame_done),
        .seeded         (seeded),
        .seed_clear     (seed_clear),
        .geom_in_use    (geom_in_use),
        .bank_in_use    (bank_in_use),
        .state_write_ok (state_write_ok)
    );

    mem_host u_mem_host (
        .clk            (clk),
        .rst_n          (rst_n),
        .fabric_alive   (fabric_alive),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .rsp_valid      (rsp_valid),
        .rsp_ready      (rsp_ready),
        .rsp_data       (rsp_data),
        .cfg_en         (cfg_en),
        .cfg_we         (cfg_we),
        .cfg_offset     (cfg_offset),
        .cfg_wdata      (cfg_wdata),
        .cfg_rdata      (cfg_rdata),
        .cfg_err        (cfg_err),
        .geom_in_use    (geom_in_use),
        .bank_in_use    (bank_in_use),
        .state_write_ok (state_write_ok),
        .modes_held     (modes_held),
        .dp_mat_en      (dp_mat_en),
        .dp_mat_addr    (dp_mat_addr),
        .dp_state_en    (dp_state_en),
        .dp_state_we    (dp_state_we),
        .dp_state_addr  (dp_state_addr),
        .dp_state_wdata (dp_state_wdata),
        .dp_state_en1   (dp_state_en1),
        .dp_state_addr1 (dp_state_addr1),
        .dp_noise_en    (dp_noise_en),
        .dp_noise_addr  (dp_noise_addr),
        .dp_ring_en     (dp_ring_en),
        .dp_ring_we     (dp_ring_we),
        .dp_ring_addr   (dp_ring_addr),
        .dp_ring_wdata  (dp_ring_wdata),
        .mat_en         (mat_en),
        .mat_we         (mat_we),
        .mat_addr       (mat_addr),
        .mat_wdata      (mat_wdata),
        .mat_rdata      (mat_rdata),
        .state_en0      (state_en0),
        .state_we0      (state_we0),
        .state_addr0    (state_addr0),
        .state_wdata0   (state_wdata0),
        .state_en1      (state_en1),
        .state_addr1    (state_addr1),
        .state_rdata1   (state_rdata1),
        .noise_en       (noise_en),
        .noise_we       (noise_we),
        .noise_addr     (noise_addr),
        .noise_wdata    (noise_wdata),
        .noise_rdata    (noise_rdata),
        .ring_en        (ring_en),
        .ring_we        (ring_we),
        .ring_addr      (ring_addr),
        .ring_wdata     (ring_wdata),
        .ring_rdata     (ring_rdata)
    );

    genvar n;
    generate
        for (n = 0; n < 6; n = n + 1) begin : g_mat
            sram_512x32 u_mat (
                .clk       (clk),
                .scan_mode (1'b0),
                .en0       (mat_en[n]),
                .we0       (mat_we[n]),
                .addr0     (mat_addr[9*n+8:9*n]),
                .wdata0    (mat_wdata),
                .rdata0    (mat_rdata[32*n+31:32*n]),
                .en1       (1'b0),
                .addr1     (9'd0),
                .rdata1    ()
            );
        end
    endgenerate

    sram_512x32 #(.USE_PORT1(1)) u_state_ram (
        .clk       (clk),
        .scan_mode (1'b0),
        .en0       (state_en0),
        .we0       (state_we0),
        .addr0     (state_addr0),
        .wdata0    (state_wdata0),
        .rdata0    (state_rdata0),
        .en1       (state_en1),
        .addr1     (state_addr1),
        .rdata1    (state_rdata1)
    );

    sram_512x32 u_noise_ram (
        .clk       (clk),
        .scan_mode (1'b0),
        .en0       (noise_en),
        .we0       (noise_we),
        .addr0     (noise_addr),
        .wdata0    (noise_wdata),
        .rdata0    (noise_rdata),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    sram_256x32 u_ring_ram (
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

    // reference contents, indexed by memory (0-5 matrix, 6 state, 7 noise, 8 ring) and word
    logic [31:0] reference [9][512];
    bit          known [9][512];
    logic [31:0] expected_read;
    bit          expected_known;
    int          host_issues = 0;
    int          priority_errors = 0;
    int          held_errors = 0;
    bit          datapath_busy = 1'b0;
    int          busy_percent = 50;

    // every cycle: the datapath's request passes unchanged, and a host access is taken
    // only on a free port
    always @(posedge clk) begin
        if (rst_n) begin
            for (int m = 0; m < 6; m++) begin
                if (dp_mat_en[m]) begin
                    if (!mat_en[m] || mat_we[m] || mat_addr[9*m +: 9] != dp_mat_addr[9*m +: 9]) priority_errors++;
                end else if (mat_en[m]) begin
                    host_issues++;
                    if (mat_we[m]) begin
                        reference[m][mat_addr[9*m +: 9]] = mat_wdata;
                        known[m][mat_addr[9*m +: 9]] = 1'b1;
                    end else begin
                        expected_read = reference[m][mat_addr[9*m +: 9]];
                        expected_known = known[m][mat_addr[9*m +: 9]];
                    end
                end
            end

            if (dp_state_en) begin
                if (!state_en0 || state_we0 != dp_state_we || state_addr0 != dp_state_addr || state_wdata0 != dp_state_wdata) priority_errors++;
                if (dp_state_we) begin
                    reference[6][dp_state_addr] = dp_state_wdata;
                    known[6][dp_state_addr] = 1'b1;
                end
            end else if (state_en0) begin
                host_issues++;
                if (!state_we0) priority_errors++;
                reference[6][state_addr0] = state_wdata0;
                known[6][state_addr0] = 1'b1;
            end
            if (dp_state_en1) begin
                if (!state_en1 || state_addr1 != dp_state_addr1) priority_errors++;
            end else if (state_en1) begin
                host_issues++;
                if (state_addr1 < 9'd192 && modes_held[state_addr1[7:4]]) held_errors++;
                expected_read = reference[6][state_addr1];
                expected_known = known[6][state_addr1];
            end

            if (dp_noise_en) begin
                if (!noise_en || noise_we || noise_addr != dp_noise_addr) priority_errors++;
            end else if (noise_en) begin
                host_issues++;
                if (noise_we) begin
                    reference[7][noise_addr] = noise_wdata;
                    known[7][noise_addr] = 1'b1;
                end else begin
                    expected_read = reference[7][noise_addr];
                    expected_known = known[7][noise_addr];
                end
            end

            if (dp_ring_en) begin
                if (!ring_en || ring_we != dp_ring_we || ring_addr != dp_ring_addr || (dp_ring_we && ring_wdata != dp_ring_wdata)) priority_errors++;
                if (dp_ring_we) begin
                    reference[8][dp_ring_addr] = dp_ring_wdata;
                    known[8][dp_ring_addr] = 1'b1;
                end
            end else if (ring_en) begin
                host_issues++;
                if (ring_we) priority_errors++;
                expected_read = reference[8][ring_addr];
                expected_known = known[8][ring_addr];
            end
        end
    end

    // datapath traffic: random reads, state writes only to held modes
    always @(posedge clk) begin
        #1;
        if (datapath_busy) begin
            for (int m = 0; m < 6; m++) begin
                dp_mat_en[m] = ($urandom_range(0, 99) < busy_percent);
                dp_mat_addr[9*m +: 9] = 9'($urandom);
            end
            dp_state_en1 = ($urandom_range(0, 99) < busy_percent);
            dp_state_addr1 = 9'($urandom);
            dp_noise_en = ($urandom_range(0, 99) < busy_percent);
            dp_noise_addr = 9'($urandom);
            dp_ring_en = ($urandom_range(0, 99) < busy_percent);
            dp_ring_we = dp_ring_en && $urandom_range(0, 1);
            dp_ring_addr = 8'($urandom);
            dp_ring_wdata = $urandom;
            dp_state_en = 1'b0;
            dp_state_we = 1'b0;
            if (modes_held != 12'd0 && $urandom_range(0, 99) < busy_percent) begin
                int mode;
                do mode = $urandom_range(0, 11); while (!modes_held[mode]);
                dp_state_en = 1'b1;
                dp_state_we = 1'b1;
                dp_state_addr = 9'(16 * mode + $urandom_range(0, 15));
                dp_state_wdata = $urandom;
            end
        end else begin
            dp_mat_en = 6'd0;
            dp_state_en = 1'b0;
            dp_state_we = 1'b0;
            dp_state_en1 = 1'b0;
            dp_noise_en = 1'b0;
            dp_ring_en = 1'b0;
            dp_ring_we = 1'b0;
        end
    end

    // holds that move every 8 to 40 cycles
    bit random_holds = 1'b0;

    always begin
        repeat ($urandom_range(8, 40)) @(posedge clk);
        #1;
        if (random_holds) modes_held = 12'($urandom) & 12'($urandom);
    end

    // host requests
    task automatic host(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output bit err, output logic [31:0] rdata, output int cycles);
        @(posedge clk);
        #2;
        req_valid = 1'b1;
        req_data = {write, addr, wdata};
        do @(posedge clk); while (!req_ready);
        #2;
        req_valid = 1'b0;
        cycles = 0;
        while (!rsp_valid) begin
            @(posedge clk);
            #2;
            cycles++;
            if (cycles > 5000) begin
                check(1'b0, $sformatf("no response to %h", addr));
                err = 1'b1;
                return;
            end
        end
        err = rsp_data[32];
        rdata = rsp_data[31:0];
        @(posedge clk);
        #2;
    endtask

    task automatic expect_host(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                               input bit want_err, input logic [31:0] want_data, input bit check_data, input string what);
        bit err;
        logic [31:0] rdata;
        int cycles;
        host(write, addr, wdata, err, rdata, cycles);
        check(err == want_err, $sformatf("%s: %s %h answered %s", what, write ? "write" : "read", addr, err ? "refused" : "performed"));
        if (check_data && !err) begin
            check(rdata == want_data, $sformatf("%s: read %h gave %h, expected %h", what, addr, rdata, want_data));
        end
    endtask

    task automatic host_read_checked(input logic [15:0] addr, input string what);
        bit err;
        logic [31:0] rdata;
        int cycles;
        host(1'b0, addr, 32'd0, err, rdata, cycles);
        check(!err, $sformatf("%s: read %h performed", what, addr));
        if (expected_known) begin
            check(rdata == expected_read, $sformatf("%s: read %h gave %h, expected %h", what, addr, rdata, expected_read));
        end
    endtask

    task automatic pulse_frame_start(input int geom, input int bank);
        @(posedge clk);
        #1;
        frame_start = 1'b1;
        frame_geom = 2'(geom);
        frame_bank = 2'(bank);
        @(posedge clk);
        #1;
        frame_start = 1'b0;
    endtask

    task automatic pulse(ref logic signal);
        @(posedge clk);
        #1;
        signal = 1'b1;
        @(posedge clk);
        #1;
        signal = 1'b0;
    endtask

    function automatic logic [15:0] mat_address(input int mat, input int word);
        return 16'(mat * 'h800 + 4 * word);
    endfunction

    // phases
    task automatic test_random_traffic();
        logic [15:0] addr;
        int target;
        int word;
        datapath_busy = 1'b1;
        for (int pct = 30; pct <= 90; pct += 30) begin
            busy_percent = pct;
            for (int i = 0; i < 600; i++) begin
                target = $urandom_range(0, 8);
                word = (target == 8) ? $urandom_range(0, 255) : $urandom_range(0, 511);
                addr = (target < 8) ? 16'(target * 'h800 + 4 * word) : 16'(16'h4000 + 4 * word);
                if (target != 8 && $urandom_range(0, 1)) begin
                    expect_host(1'b1, addr, $urandom, 1'b0, 32'd0, 1'b0, "random write");
                end else begin
                    host_read_checked(addr, "random read");
                end
            end
        end
        datapath_busy = 1'b0;
        check(priority_errors == 0, $sformatf("datapath request passed unchanged every cycle (%0d errors)", priority_errors));
        check(host_issues > 0, "host accesses were issued");
    endtask

    task automatic test_held_modes();
        bit err;
        logic [31:0] rdata;
        int cycles;
        logic [15:0] addr;

        // a read of a held mode waits for the hold to end
        expect_host(1'b1, 16'h3000 + 16'(4 * (16 * 5 + 3)), 32'hC0DE_0005, 1'b0, 32'd0, 1'b0, "state write while idle");
        modes_held = 12'b0000_0010_0000;
        datapath_busy = 1'b1;
        busy_percent = 40;
        fork
            begin
                host(1'b0, 16'h3000 + 16'(4 * (16 * 5 + 3)), 32'd0, err, rdata, cycles);
            end
            begin
                repeat (60) @(posedge clk);
                #1;
                modes_held = 12'd0;
            end
        join
        check(cycles >= 55, $sformatf("read of a held mode waited for the hold (%0d cycles)", cycles));
        check(!err && rdata == reference[6][16 * 5 + 3], "read after the hold returns the written-back word");

        // other modes are served during a hold
        modes_held = 12'b1111_1101_1111;
        host(1'b0, 16'h3000 + 16'(4 * (16 * 5 + 3)), 32'd0, err, rdata, cycles);
        check(cycles < 40, "read of a free mode is served during other holds");
        addr = 16'h3000 + 16'(4 * 200);
        modes_held = 12'hFFF;
        host(1'b0, addr, 32'd0, err, rdata, cycles);
        check(!err && cycles < 40, "words above mode 11 are never held");
        random_holds = 1'b1;
        for (int i = 0; i < 300; i++) begin
            host_read_checked(16'h3000 + 16'(4 * $urandom_range(0, 191)), "state read under random holds");
        end
        random_holds = 1'b0;
        @(posedge clk);
        #1;
        modes_held = 12'd0;
        datapath_busy = 1'b0;
        check(held_errors == 0, $sformatf("no host read of a held mode was issued (%0d)", held_errors));
    endtask

    task automatic test_in_use();
        logic [31:0] status;

        // geometry sets and banks held by frames in flight
        pulse_frame_start(1, 2);
        expect_host(1'b0, IN_USE, 32'd0, 1'b0, 32'h0000_0402, 1'b1, "frame in flight holds set 1 and bank 2");
        expect_host(1'b0, STATUS, 32'd0, 1'b0, 32'h0121_0000, 1'b1, "STATUS shows the frame's set, bank and IN_FLIGHT");
        expect_host(1'b1, mat_address(3, 128 + 7), 32'h1, 1'b1, 32'd0, 1'b0, "matrix write to set 1 in use");
        expect_host(1'b1, mat_address(3, 7), 32'h1, 1'b0, 32'd0, 1'b0, "matrix write to set 0");
        expect_host(1'b1, 16'h3800 + 16'(4 * 300), 32'h1, 1'b1, 32'd0, 1'b0, "noise write to bank 2 in use");
        expect_host(1'b1, 16'h3800 + 16'(4 * 200), 32'h1, 1'b0, 32'd0, 1'b0, "noise write to bank 1");
        expect_host(1'b1, 16'h3000, 32'h1, 1'b1, 32'd0, 1'b0, "state write with a frame in flight");

        pulse_frame_start(1, 0);
        expect_host(1'b0, IN_USE, 32'd0, 1'b0, 32'h0000_0502, 1'b1, "a second frame takes set 1 and bank 0");
        @(posedge clk);
        #1;
        geom_release = 1'b1;
        release_geom = 2'd1;
        bank_release = 1'b1;
        release_bank = 2'd2;
        @(posedge clk);
        #1;
        geom_release = 1'b0;
        bank_release = 1'b0;
        expect_host(1'b0, IN_USE, 32'd0, 1'b0, 32'h0000_0102, 1'b1, "first frame's releases leave what the second holds");
        expect_host(1'b1, mat_address(3, 128 + 7), 32'h2, 1'b1, 32'd0, 1'b0, "matrix write to a set still held");
        expect_host(1'b1, 16'h3800 + 16'(4 * 300), 32'h2, 1'b0, 32'd0, 1'b0, "noise write to a released bank");

        // a frame discarded for a framing error releases its set and bank
        @(posedge clk);
        #1;
        frame_discard = 1'b1;
        discard_geom = 2'd1;
        discard_bank = 2'd0;
        @(posedge clk);
        #1;
        frame_discard = 1'b0;
        expect_host(1'b0, IN_USE, 32'd0, 1'b0, 32'h0000_0000, 1'b1, "discard releases set and bank");
        expect_host(1'b1, mat_address(3, 128 + 7), 32'h2, 1'b0, 32'd0, 1'b0, "matrix write to a released set");
        expect_host(1'b0, STATUS, 32'd0, 1'b0, 32'h0101_0000, 1'b1, "first frame still in flight");
        expect_host(1'b1, 16'h3000, 32'h1, 1'b1, 32'd0, 1'b0, "state write refused until mode 11's write-back");
        pulse(frame_done);
        expect_host(1'b0, STATUS, 32'd0, 1'b0, 32'h0001_0000, 1'b1, "no frame in flight after frame_done");
        expect_host(1'b1, 16'h3000, 32'h3, 1'b0, 32'd0, 1'b0, "state write with nothing in flight");

        // a frame that begins and is discarded in one cycle
        @(posedge clk);
        #1;
        frame_start = 1'b1;
        frame_geom = 2'd3;
        frame_bank = 2'd1;
        frame_discard = 1'b1;
        discard_geom = 2'd3;
        discard_bank = 2'd1;
        @(posedge clk);
        #1;
        frame_start = 1'b0;
        frame_discard = 1'b0;
        expect_host(1'b0, IN_USE, 32'd0, 1'b0, 32'h0000_0000, 1'b1, "frame begun and discarded in one cycle holds nothing");
        expect_host(1'b0, STATUS, 32'd0, 1'b0, 32'h0013_0000, 1'b1, "and is not in flight");

        // Two frames hold set 2 and bank 1; in one cycle one is discarded and
        // the other releases both and is done, so each count steps by minus
        // two. The top-level bench never brings these together (coverage of
        // step_count's minus-two case).
        pulse_frame_start(2, 1);
        pulse_frame_start(2, 1);
        expect_host(1'b0, IN_USE, 32'd0, 1'b0, 32'h0000_0204, 1'b1, "two frames hold set 2 and bank 1");
        expect_host(1'b0, STATUS, 32'd0, 1'b0, 32'h0112_0000, 1'b1, "two frames in flight");
        @(posedge clk);
        #1;
        frame_discard = 1'b1;
        discard_geom = 2'd2;
        discard_bank = 2'd1;
        geom_release = 1'b1;
        release_geom = 2'd2;
        bank_release = 1'b1;
        release_bank = 2'd1;
        frame_done = 1'b1;
        @(posedge clk);
        #1;
        frame_discard = 1'b0;
        geom_release = 1'b0;
        bank_release = 1'b0;
        frame_done = 1'b0;
        expect_host(1'b0, IN_USE, 32'd0, 1'b0, 32'h0000_0000, 1'b1, "a discard and a release in one cycle free set 2 and bank 1");
        expect_host(1'b0, STATUS, 32'd0, 1'b0, 32'h0012_0000, 1'b1, "a discard and a frame done in one cycle leave nothing in flight");
        expect_host(1'b1, 16'h3000, 32'h4, 1'b0, 32'd0, 1'b0, "state write with nothing in flight after both");

        // ENABLE with the selected set and bank
        expect_host(1'b1, SELECT, 32'h0000_0002, 1'b0, 32'd0, 1'b0, "select set 2, bank 0");
        expect_host(1'b1, CTRL, 32'h1, 1'b0, 32'd0, 1'b0, "enable");
        expect_host(1'b1, 16'h3000, 32'h1, 1'b1, 32'd0, 1'b0, "state write while enabled");
        expect_host(1'b1, mat_address(0, 256), 32'h1, 1'b1, 32'd0, 1'b0, "matrix write to the selected set");
        expect_host(1'b1, 16'h3800, 32'h1, 1'b1, 32'd0, 1'b0, "noise write to the selected bank");
        expect_host(1'b1, 16'h3800 + 16'(4 * 432), 32'h1, 1'b0, 32'd0, 1'b0, "noise word 432 is in no bank");
        expect_host(1'b1, CTRL, 32'h0, 1'b0, 32'd0, 1'b0, "disable");
        expect_host(1'b1, mat_address(0, 256), 32'h1, 1'b0, 32'd0, 1'b0, "matrix write after disable");
    endtask

    // A write performed in the cycle in which a frame captures its set is not refused.
    task automatic test_same_cycle_capture();
        int refused = 0;
        int performed = 0;
        for (int delay = 0; delay < 12; delay++) begin
            bit err;
            logic [31:0] rdata;
            int cycles;
            bit saw_issue = 1'b0;
            fork
                host(1'b1, mat_address(4, 128 * 2 + delay), 32'h55, err, rdata, cycles);
                begin
                    repeat (delay) @(posedge clk);
                    #1;
                    frame_start = 1'b1;
                    frame_geom = 2'd2;
                    frame_bank = 2'd0;
                    @(posedge clk);
                    #1;
                    frame_start = 1'b0;
                end
            join
            if (err) refused++; else performed++;
            @(posedge clk);
            #1;
            geom_release = 1'b1;
            release_geom = 2'd2;
            bank_release = 1'b1;
            release_bank = 2'd0;
            frame_discard = 1'b0;
            @(posedge clk);
            #1;
            geom_release = 1'b0;
            bank_release = 1'b0;
            pulse(frame_done);
        end
        check(refused > 0 && performed > 0, $sformatf("capture before the write refuses it, at or after does not (%0d refused, %0d performed)", refused, performed));
    endtask

    task automatic test_same_cycle_exact();
        // hold the request in its issue cycle by keeping the port busy, then free it in
        // the cycle of the capture
        bit err;
        logic [31:0] rdata;
        int cycles;
        dp_mat_en = 6'b010000;
        fork
            host(1'b1, mat_address(4, 128 * 2 + 9), 32'h66, err, rdata, cycles);
            begin
                repeat (12) @(posedge clk);
                #1;
                dp_mat_en = 6'd0;
                frame_start = 1'b1;
                frame_geom = 2'd2;
                frame_bank = 2'd1;
                @(posedge clk);
                #1;
                frame_start = 1'b0;
            end
        join
        check(!err, "write performed in the cycle of a frame's capture of its set is not refused");
        @(posedge clk);
        #1;
        geom_release = 1'b1;
        release_geom = 2'd2;
        bank_release = 1'b1;
        release_bank = 2'd1;
        @(posedge clk);
        #1;
        geom_release = 1'b0;
        bank_release = 1'b0;
        pulse(frame_done);
        expect_host(1'b0, mat_address(4, 128 * 2 + 9), 32'd0, 1'b0, 32'h66, 1'b1, "and it landed");
    endtask

    task automatic test_counters();
        bit err;
        logic [31:0] rdata;
        int cycles;

        expect_host(1'b0, FRAMES, 32'd0, 1'b0, 32'h0, 1'b1, "FRAMES at zero");
        repeat (3) pulse(frame_accepted);
        repeat (2) pulse(est_frame_done);
        repeat (5) pulse(est_drop);
        expect_host(1'b0, FRAMES, 32'd0, 1'b0, 32'h0002_0003, 1'b1, "FRAMES counts");
        expect_host(1'b0, ERRORS, 32'd0, 1'b0, 32'h0003_0005, 1'b1, "ERRORS counts, framing errors from the earlier discards");

        @(posedge clk);
        #1;
        est_drop = 1'b1;
        frame_accepted = 1'b1;
        repeat (65536) @(posedge clk);
        #1;
        est_drop = 1'b0;
        frame_accepted = 1'b0;
        expect_host(1'b0, FRAMES, 32'd0, 1'b0, 32'h0002_0003, 1'b1, "ACCEPTED wraps at 16 bits");
        expect_host(1'b0, ERRORS, 32'd0, 1'b0, 32'h0003_FFFF, 1'b1, "DROPPED holds at 0xFFFF");

        seeded = 12'hA5C;
        expect_host(1'b0, STATUS, 32'd0, 1'b0, {20'h00130, 12'hA5C} | 32'h0010_0000, 1'b0, "STATUS shows the seeded flags");
        host(1'b0, STATUS, 32'd0, err, rdata, cycles);
        check(rdata[11:0] == 12'hA5C, "SEEDED field");
        seeded = 12'd0;
    endtask

    logic [11:0] seed_clear_seen = 12'd0;
    int          seed_clear_pulses = 0;

    always @(posedge clk) begin
        if (rst_n && seed_clear != 12'd0) begin
            seed_clear_seen <= seed_clear;
            seed_clear_pulses <= seed_clear_pulses + 1;
        end
    end

    task automatic test_seed_clear();
        expect_host(1'b1, SEED_CLEAR, 32'hFFFF_F123, 1'b0, 32'd0, 1'b0, "SEED_CLEAR write");
        repeat (3) @(posedge clk);
        check(seed_clear_pulses == 1 && seed_clear_seen == 12'h123, $sformatf("one seed_clear pulse with the written bits (%0d, %h)", seed_clear_pulses, seed_clear_seen));
        expect_host(1'b0, SEED_CLEAR, 32'd0, 1'b0, 32'd0, 1'b1, "SEED_CLEAR reads 0");
    endtask

    task automatic test_fabric_drop();
        // the fabric reset copy drops a read before its response
        int pushes = 0;
        for (int delay = 0; delay < 8; delay++) begin
            @(posedge clk);
            #2;
            req_valid = 1'b1;
            req_data = {1'b0, mat_address(1, delay), 32'd0};
            do @(posedge clk); while (!req_ready);
            #2;
            req_valid = 1'b0;
            repeat (delay) begin
                @(posedge clk);
                #2;
                if (rsp_valid) pushes++;
            end
            fabric_alive = 1'b0;
            repeat (4) begin
                @(posedge clk);
                #2;
                if (rsp_valid) pushes++;
            end
            fabric_alive = 1'b1;
            repeat (10) begin
                @(posedge clk);
                #2;
                if (rsp_valid && delay < 5) pushes += 100;
            end
            @(posedge clk);
        end
        check(pushes < 100, $sformatf("no response after the fabric reset copy falls (%0d)", pushes));
        expect_host(1'b0, 16'h801C, 32'd0, 1'b0, 32'h00E4_0002, 1'b1, "host path usable after the drop");
    endtask

    initial begin
        foreach (known[i, j]) known[i][j] = 1'b0;
        repeat (20) @(posedge clk);
        #3;
        rst_n = 1'b1;
        test_random_traffic();
        test_held_modes();
        test_in_use();
        test_same_cycle_capture();
        test_same_cycle_exact();
        test_counters();
        test_seed_clear();
        test_fabric_drop();
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`timescale 1ns/1ps

module tb_host_top;

    localparam int OKAY = 0;
    localparam int ERROR = 1;
    localparam int TIMEOUT = 200;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] BUSY = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ = 2'b11;

    localparam logic [15:0] CTRL = 16'h8000;
    localparam logic [15:0] SELECT = 16'h8004;
    localparam logic [15:0] SEED_CLEAR = 16'h8008;
    localparam logic [15:0] STATUS = 16'h800C;
    localparam logic [15:0] IN_USE = 16'h8010;
    localparam logic [15:0] FRAMES = 16'h8014;
    localparam logic [15:0] ERRORS = 16'h8018;
    localparam logic [15:0] VERSION = 16'h801C;
    localparam logic [15:0] SLAVE_STATUS = 16'hFFFC;

    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;

    logic        hsel = 1'b0;
    logic [15:0] haddr = 16'd0;
    logic [1:0]  htrans = IDLE;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'd0;
    wire  [31:0] hrdata;
    wire         hreadyout;
    wire         hresp;

    wire         est_valid;
    wire         est_last;
    wire  [63:0] est_data;
    wire         probe_ready;
    wire  [7:0]  scan_out;

    int passed = 0;
    int failed = 0;

    // clocks with a random phase between them
    real core_offset;

    initial begin
        core_offset = real'($urandom_range(0, 1249)) / 100.0;
        #(core_offset);
        forever #6.25 core_clk = ~core_clk;
    end

    always #10 fabric_clk = ~fabric_clk;

    ekf_tracker dut (
        .est_valid     (est_valid),
        .est_ready     (1'b1),
        .est_last      (est_last),
        .est_data      (est_data),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .probe_valid   (1'b0),
        .probe_ready   (probe_ready),
        .probe_last    (1'b0),
        .probe_data    (32'd0),
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .ahb_hsel      (hsel),
        .ahb_haddr     (haddr),
        .ahb_htrans    (htrans),
        .ahb_hwrite    (hwrite),
        .ahb_hsize     (hsize),
        .ahb_hwdata    (hwdata),
        .ahb_hready    (hreadyout),
        .ahb_hrdata    (hrdata),
        .ahb_hreadyout (hreadyout),
        .ahb_hresp     (hresp),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t: %s", $time, what);
        end
    endfunction

    // protocol monitor
    logic prev_ready = 1'b1;
    logic prev_resp = 1'b0;
    int   monitor_errors = 0;

    always @(posedge fabric_clk) begin
        if (fabric_rst_n) begin
            if (prev_resp && !prev_ready && !(hresp && hreadyout)) begin
                monitor_errors++;
                $display("FAIL %0t: first ERROR cycle not followed by the second", $time);
            end
            if (hresp && hreadyout && !(prev_resp && !prev_ready)) begin
                monitor_errors++;
                $display("FAIL %0t: ERROR completed without its first cycle", $time);
            end
            if ($isunknown({hreadyout, hresp, hrdata})) begin
                monitor_errors++;
                $display("FAIL %0t: unknown value on the AHB outputs", $time);
            end
            prev_ready <= hreadyout;
            prev_resp <= hresp;
        end else begin
            prev_ready <= 1'b1;
            prev_resp <= 1'b0;
        end
    end

    // master
    bit abort_on_fabric_reset = 1'b0;

    task automatic bus_idle();
        hsel = 1'b0;
        htrans = IDLE;
        haddr = 16'd0;
        hwrite = 1'b0;
        hsize = 3'd2;
    endtask

    task automatic transfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                            input logic [2:0] size, input logic [1:0] trans,
                            output int resp, output logic [31:0] rdata, output int waits,
                            output bit aborted);
        logic ready_seen;
        logic resp_seen;
        logic [31:0] data_seen;

        // the address is driven in the high phase, before the negedge sample below
        if (!fabric_clk) begin
            @(posedge fabric_clk);
            #1;
        end
        aborted = 1'b0;
        waits = 0;
        resp = OKAY;
        rdata = 32'd0;
        hsel = 1'b1;
        haddr = addr;
        htrans = trans;
        hwrite = write;
        hsize = size;

        do begin
            @(negedge fabric_clk);
            ready_seen = hreadyout;
            @(posedge fabric_clk);
            #1;
            if (abort_on_fabric_reset && !fabric_rst_n) begin
                aborted = 1'b1;
                bus_idle();
                return;
            end
        end while (!ready_seen);

        bus_idle();
        hwdata = wdata;

        forever begin
            @(negedge fabric_clk);
            ready_seen = hreadyout;
            resp_seen = hresp;
            data_seen = hrdata;
            @(posedge fabric_clk);
            #1;
            if (abort_on_fabric_reset && !fabric_rst_n) begin
                aborted = 1'b1;
                return;
            end
            if (ready_seen) begin
                break;
            end
            waits++;
            if (waits > TIMEOUT) begin
                check(1'b0, $sformatf("transfer to %h never completed", addr));
                return;
            end
        end

        resp = resp_seen ? ERROR : OKAY;
        rdata = data_seen;
    endtask

    task automatic write_word(input logic [15:0] addr, input logic [31:0] data, output int resp);
        logic [31:0] rdata;
        int waits;
        bit aborted;
        transfer(addr, 1'b1, data, 3'd2, NONSEQ, resp, rdata, waits, aborted);
    endtask

    task automatic read_word(input logic [15:0] addr, output logic [31:0] data, output int resp);
        int waits;
        bit aborted;
        transfer(addr, 1'b0, 32'd0, 3'd2, NONSEQ, resp, data, waits, aborted);
    endtask

    task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input int want, input string what);
        int resp;
        write_word(addr, data, resp);
        check(resp == want, $sformatf("%s: write %h got %s", what, addr, resp == OKAY ? "OKAY" : "ERROR"));
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic [31:0] want_data, input int want, input string what);
        int resp;
        logic [31:0] data;
        read_word(addr, data, resp);
        check(resp == want, $sformatf("%s: read %h got %s", what, addr, resp == OKAY ? "OKAY" : "ERROR"));
        if (want == OKAY && resp == OKAY) begin
            check(data == want_data, $sformatf("%s: read %h gave %h, expected %h", what, addr, data, want_data));
        end
    endtask

    // resets
    task automatic fabric_reset_assert();
        fabric_rst_n = 1'b0;
    endtask

    task automatic fabric_reset_release();
        @(posedge fabric_clk);
        #1;
        fabric_rst_n = 1'b1;
    endtask

    task automatic wait_core_ready();
        int resp;
        logic [31:0] data;
        int tries = 0;
        do begin
            read_word(SLAVE_STATUS, data, resp);
            tries++;
        end while (!data[0] && tries < 100);
        check(data[0], "core side ready after reset");
    endtask

    task automatic clear_aborted();
        int resp;
        write_word(SLAVE_STATUS, 32'h2, resp);
    endtask

    function automatic logic [31:0] pattern(input logic [15:0] addr, input int salt);
        return {addr, 16'h5A00 ^ 16'(salt)} ^ 32'h9E37_79B9;
    endfunction

    // phases
    task automatic test_zero_wait();
        int resp;
        logic [31:0] data;
        int waits;
        bit aborted;

        transfer(16'h0000, 1'b0, 32'd0, 3'd2, IDLE, resp, data, waits, aborted);
        check(resp == OKAY && waits == 0, "IDLE transfer is a zero-wait OKAY");
        transfer(16'h8000, 1'b1, 32'd0, 3'd2, BUSY, resp, data, waits, aborted);
        check(resp == OKAY && waits == 0, "BUSY transfer is a zero-wait OKAY");
        transfer(SLAVE_STATUS, 1'b0, 32'd0, 3'd2, NONSEQ, resp, data, waits, aborted);
        check(resp == OKAY && waits == 0, "SLAVE_STATUS read is a zero-wait OKAY");
        check(data == 32'h1, $sformatf("SLAVE_STATUS after reset reads %h", data));
        transfer(SLAVE_STATUS, 1'b1, 32'hFFFF_FFFF, 3'd2, SEQ, resp, data, waits, aborted);
        check(resp == OKAY && waits == 0, "SLAVE_STATUS write is a zero-wait OKAY");
        transfer(CTRL, 1'b0, 32'd0, 3'd2, SEQ, resp, data, waits, aborted);
        check(resp == OKAY && waits > 0, "core register read waits for the core");
    endtask

    task automatic test_sizes();
        int resp;
        logic [31:0] data;
        int waits;
        bit aborted;

        for (int size = 0; size < 8; size++) begin
            for (int offset = 0; offset < 4; offset++) begin
                for (int target = 0; target < 3; target++) begin
                    logic [15:0] addr;
                    addr = (target == 0) ? 16'h0100 : (target == 1) ? VERSION : 16'hFFFC;
                    addr = addr | 16'(offset);
                    transfer(addr, 1'b0, 32'd0, 3'(size), NONSEQ, resp, data, waits, aborted);
                    if (size == 2 && offset == 0) begin
                        check(resp == OKAY, $sformatf("word read of %h is OKAY", addr));
                    end else begin
                        check(resp == ERROR && waits == 1, $sformatf("read of %h with size %0d is a two-cycle ERROR", addr, size));
                    end
                    transfer(addr, 1'b1, 32'd0, 3'(size), NONSEQ, resp, data, waits, aborted);
                    if (!(size == 2 && offset == 0)) begin
                        check(resp == ERROR && waits == 1, $sformatf("write of %h with size %0d is a two-cycle ERROR", addr, size));
                    end
                end
            end
        end
    endtask

    task automatic test_unmapped();
        logic [15:0] holes [8] = '{16'h4400, 16'h4800, 16'h7FFC, 16'h8040, 16'h8100, 16'hC000, 16'hFFF8, 16'hFF00};
        logic [31:0] data;
        foreach (holes[i]) begin
            expect_read(holes[i], 32'd0, ERROR, "unmapped");
            expect_write(holes[i], 32'h1234_5678, ERROR, "unmapped");
        end
        for (int offset = 'h20; offset < 'h40; offset += 4) begin
            expect_read(16'h8000 + 16'(offset), 32'd0, ERROR, "register hole");
            expect_write(16'h8000 + 16'(offset), 32'd0, ERROR, "register hole");
        end
        expect_read(SLAVE_STATUS, 32'h1, OKAY, "decode errors leave ABORTED clear");
    endtask

    task automatic test_registers();
        expect_read(CTRL, 32'h0, OKAY, "CTRL reset value");
        expect_read(SELECT, 32'h0, OKAY, "SELECT reset value");
        expect_read(SEED_CLEAR, 32'h0, OKAY, "SEED_CLEAR reads zero");
        expect_read(STATUS, 32'h0, OKAY, "STATUS reset value");
        expect_read(IN_USE, 32'h0, OKAY, "IN_USE with ENABLE clear");
        expect_read(FRAMES, 32'h0, OKAY, "FRAMES reset value");
        expect_read(ERRORS, 32'h0, OKAY, "ERRORS reset value");
        expect_read(VERSION, 32'h00E4_0002, OKAY, "VERSION");

        expect_write(SELECT, 32'hFFFF_FFC2, OKAY, "SELECT write with other bits set");
        expect_read(SELECT, 32'h0000_0002, OKAY, "SELECT keeps only its fields");
        expect_write(SELECT, 32'h0000_0021, OKAY, "SELECT geometry 1, bank 2");
        expect_read(SELECT, 32'h0000_0021, OKAY, "SELECT geometry 1, bank 2");
        expect_write(SELECT, 32'h0000_0033, ERROR, "SELECT with BANK 3");
        expect_read(SELECT, 32'h0000_0021, OKAY, "SELECT unchanged by a refused write");
        expect_read(IN_USE, 32'h0, OKAY, "nothing in use while disabled");
        expect_write(CTRL, 32'hFFFF_FFFF, OKAY, "CTRL set");
        expect_read(CTRL, 32'h1, OKAY, "CTRL keeps bit 0 only");
        expect_read(IN_USE, 32'h0000_0402, OKAY, "selected set and bank in use while enabled");
        expect_write(SELECT, 32'h0000_0013, OKAY, "SELECT geometry 3, bank 1");
        expect_read(IN_USE, 32'h0000_0208, OKAY, "in use follows SELECT");
        expect_write(CTRL, 32'h0, OKAY, "CTRL clear");
        expect_read(IN_USE, 32'h0, OKAY, "nothing in use after disable");
        expect_write(SEED_CLEAR, 32'h0000_0FFF, OKAY, "SEED_CLEAR write");

        expect_write(STATUS, 32'h0, ERROR, "STATUS is read only");
        expect_write(IN_USE, 32'h0, ERROR, "IN_USE is read only");
        expect_write(FRAMES, 32'h0, ERROR, "FRAMES is read only");
        expect_write(ERRORS, 32'h0, ERROR, "ERRORS is read only");
        expect_write(VERSION, 32'h0, ERROR, "VERSION is read only");
        expect_read(VERSION, 32'h00E4_0002, OKAY, "VERSION unchanged");
        expect_write(SELECT, 32'h0, OKAY, "SELECT back to zero");
    endtask

    task automatic test_memories();
        logic [15:0] addr;
        logic [15:0] bases [8] = '{16'h0000, 16'h0800, 16'h1000, 16'h1800, 16'h2000, 16'h2800, 16'h3000, 16'h3800};
        foreach (bases[i]) begin
            for (int word = 0; word < 512; word += 73) begin
                addr = bases[i] + 16'(4 * word);
                expect_write(addr, pattern(addr, 1), OKAY, "memory write");
            end
            addr = bases[i] + 16'h07FC;
            expect_write(addr, pattern(addr, 1), OKAY, "memory write, last word");
        end
        foreach (bases[i]) begin
            for (int word = 0; word < 512; word += 73) begin
                addr = bases[i] + 16'(4 * word);
                expect_read(addr, pattern(addr, 1), OKAY, "memory read back");
            end
            addr = bases[i] + 16'h07FC;
            expect_read(addr, pattern(addr, 1), OKAY, "memory read back, last word");
        end
        for (int word = 0; word < 256; word += 51) begin
            int resp;
            logic [31:0] data;
            addr = 16'h4000 + 16'(4 * word);
            read_word(addr, data, resp);
            check(resp == OKAY, "ring read is OKAY");
            expect_write(addr, 32'h0, ERROR, "ring is read only");
        end
        expect_write(16'h43FC, 32'h0, ERROR, "ring is read only, last word");
    endtask

    task automatic test_refusals();
        logic [15:0] addr;
        int bank;

        expect_write(SELECT, 32'h0000_0012, OKAY, "select geometry 2, bank 1");
        expect_write(CTRL, 32'h1, OKAY, "enable");

        for (int mat = 0; mat < 6; mat++) begin
            for (int set = 0; set < 4; set++) begin
                addr = 16'(mat * 'h800 + set * 512 + 4 * 5);
                expect_write(addr, pattern(addr, 2), set == 2 ? ERROR : OKAY, $sformatf("matrix write, set %0d in use %0d", set, set == 2));
                if (set != 2) begin
                    expect_read(addr, pattern(addr, 2), OKAY, "matrix read while enabled");
                end
            end
        end

        for (int word = 0; word < 512; word += 36) begin
            addr = 16'h3800 + 16'(4 * word);
            bank = (word < 144) ? 0 : (word < 288) ? 1 : (word < 432) ? 2 : 3;
            expect_write(addr, pattern(addr, 3), bank == 1 ? ERROR : OKAY, $sformatf("noise write to bank %0d", bank));
        end
        expect_write(16'h3800 + 16'(4 * 143), 32'h1, OKAY, "noise word 143 is bank 0");
        expect_write(16'h3800 + 16'(4 * 144), 32'h1, ERROR, "noise word 144 is bank 1");
        expect_write(16'h3800 + 16'(4 * 287), 32'h1, ERROR, "noise word 287 is bank 1");
        expect_write(16'h3800 + 16'(4 * 288), 32'h1, OKAY, "noise word 288 is bank 2");
        expect_write(16'h3800 + 16'(4 * 432), 32'h1, OKAY, "noise word 432 is unused");

        expect_write(16'h3000, 32'h1, ERROR, "state write while enabled");
        expect_write(16'h37FC, 32'h1, ERROR, "state write while enabled, last word");
        expect_read(16'h3000, pattern(16'h3000, 1), OKAY, "state read while enabled");

        expect_write(CTRL, 32'h0, OKAY, "disable");
        expect_write(16'h3000, 32'h7, OKAY, "state write while disabled");
        expect_read(16'h3000, 32'h7, OKAY, "state read back");
        expect_write(16'h1400 + 16'h14, 32'h8, OKAY, "matrix write to set 2 while disabled");
        expect_read(16'h1400 + 16'h14, 32'h8, OKAY, "matrix read back");
        expect_write(SELECT, 32'h0, OKAY, "select back to zero");
    endtask

    task automatic test_pipelined();
        int resp;
        logic [31:0] data;
        int waits;
        bit aborted;
        logic [31:0] first_data;
        logic ready_seen;
        logic resp_seen;
        int cycles;

        // status read, then a register read in the very next address phase
        hsel = 1'b1;
        haddr = SLAVE_STATUS;
        htrans = NONSEQ;
        hwrite = 1'b0;
        hsize = 3'd2;
        @(negedge fabric_clk);
        ready_seen = hreadyout;
        @(posedge fabric_clk);
        #1;
        check(ready_seen, "slave idle before the pipelined pair");
        haddr = VERSION;
        htrans = SEQ;
        @(negedge fabric_clk);
        first_data = hrdata;
        ready_seen = hreadyout;
        resp_seen = hresp;
        @(posedge fabric_clk);
        #1;
        check(ready_seen && !resp_seen && first_data == 32'h1, "first of the pair completes with no wait");
        bus_idle();
        cycles = 0;
        do begin
            @(negedge fabric_clk);
            ready_seen = hreadyout;
            resp_seen = hresp;
            data = hrdata;
            @(posedge fabric_clk);
            #1;
            cycles++;
        end while (!ready_seen && cycles < TIMEOUT);
        check(!resp_seen && data == 32'h00E4_0002, "second of the pair reads VERSION");

        // an error, then a transfer in the second ERROR cycle
        hsel = 1'b1;
        haddr = 16'h4400;
        htrans = NONSEQ;
        hwrite = 1'b0;
        @(posedge fabric_clk);
        #1;
        bus_idle();
        @(negedge fabric_clk);
        check(!hreadyout && hresp, "first ERROR cycle");
        @(posedge fabric_clk);
        #1;
        hsel = 1'b1;
        haddr = SLAVE_STATUS;
        htrans = NONSEQ;
        @(negedge fabric_clk);
        check(hreadyout && hresp, "second ERROR cycle");
        @(posedge fabric_clk);
        #1;
        bus_idle();
        @(negedge fabric_clk);
        check(hreadyout && !hresp && hrdata == 32'h1, "transfer taken in the second ERROR cycle completes");

        // a transfer with hsel low is ignored
        hsel = 1'b0;
        haddr = 16'h4400;
        htrans = NONSEQ;
        @(posedge fabric_clk);
        #1;
        bus_idle();
        @(negedge fabric_clk);
        check(hreadyout && !hresp, "unselected transfer is ignored");
    endtask

    task automatic test_settle();
        int resp;
        logic [31:0] data;
        int waits;
        bit aborted;

        // fabric reset with the core running, transfer in the first cycle
        repeat (3) @(posedge fabric_clk);
        #1;
        fabric_reset_assert();
        repeat (10) @(posedge fabric_clk);
        fabric_reset_release();
        transfer(CTRL, 1'b1, 32'h1, 3'd2, NONSEQ, resp, data, waits, aborted);
        check(resp == OKAY, "write in the first cycle after a fabric reset is OKAY");
        transfer(CTRL, 1'b0, 32'd0, 3'd2, NONSEQ, resp, data, waits, aborted);
        check(resp == OKAY && data == 32'h1, "and it was performed");
        expect_write(CTRL, 32'h0, OKAY, "disable");

        repeat (3) @(posedge fabric_clk);
        #1;
        fabric_reset_assert();
        repeat (10) @(posedge fabric_clk);
        fabric_reset_release();
        transfer(SLAVE_STATUS, 1'b0, 32'd0, 3'd2, NONSEQ, resp, data, waits, aborted);
        check(resp == OKAY && waits == 0, "SLAVE_STATUS in the settle window has no wait");
        check(data == 32'h0, $sformatf("CORE_READY reads 0 in the settle window (%h)", data));
        transfer(VERSION, 1'b0, 32'd0, 3'd2, NONSEQ, resp, data, waits, aborted);
        check(resp == OKAY && data == 32'h00E4_0002, "read in the second cycle after a fabric reset");

        // fabric reset while the core is held in reset
        core_rst_n = 1'b0;
        #200;
        fabric_reset_assert();
        repeat (10) @(posedge fabric_clk);
        fabric_reset_release();
        transfer(VERSION, 1'b0, 32'd0, 3'd2, NONSEQ, resp, data, waits, aborted);
        check(resp == ERROR, "transfer after a fabric reset with the core in reset is an ERROR");
        check(waits <= 9, $sformatf("settle window ends within 8 cycles (%0d waits)", waits));
        expect_read(SLAVE_STATUS, 32'h2, OKAY, "ABORTED set by a transfer while the core is not ready");
        expect_write(SLAVE_STATUS, 32'h1, OKAY, "write 0 to ABORTED");
        expect_read(SLAVE_STATUS, 32'h2, OKAY, "ABORTED kept by writing 0");
        clear_aborted();
        expect_read(SLAVE_STATUS, 32'h0, OKAY, "ABORTED cleared by writing 1");
        expect_write(16'h0000, 32'h0, ERROR, "memory write while the core is in reset");
        expect_read(SLAVE_STATUS, 32'h2, OKAY, "ABORTED set again");
        clear_aborted();
        #37;
        core_rst_n = 1'b1;
        wait_core_ready();
        expect_read(VERSION, 32'h00E4_0002, OKAY, "core side back after its reset");
    endtask

    // Reads SLAVE_STATUS back to back, one per cycle, until CORE_READY equals the wanted
    // value, and gives the number of cycles from the call.
    task automatic cycles_until_ready(input bit want, output int cycles);
        logic [31:0] data;
        hsel = 1'b1;
        haddr = SLAVE_STATUS;
        htrans = NONSEQ;
        hwrite = 1'b0;
        hsize = 3'd2;
        cycles = 0;
        @(posedge fabric_clk);
        #1;
        do begin
            @(negedge fabric_clk);
            data = hrdata;
            @(posedge fabric_clk);
            #1;
            cycles++;
        end while (data[0] != want && cycles < 100);
        bus_idle();
        @(posedge fabric_clk);
        #1;
    endtask

    task automatic test_core_ready_timing();
        int resp;
        logic [31:0] data;
        int waits;
        bit aborted;
        int cycles;
        int worst_fall = 0;
        int worst_rise = 0;

        for (int trial = 0; trial < 40; trial++) begin
            #($urandom_range(0, 199) / 10.0);
            core_rst_n = 1'b0;
            cycles_until_ready(1'b0, cycles);
            if (cycles > worst_fall) worst_fall = cycles;
            #(200 + $urandom_range(0, 30));
            @(posedge fabric_clk);
            #($urandom_range(1, 95) / 10.0);
            core_rst_n = 1'b1;
            if (trial % 2 == 0) begin
                // address phase in the first fabric cycle after the release
                transfer(VERSION, 1'b0, 32'd0, 3'd2, NONSEQ, resp, data, waits, aborted);
                check(resp == ERROR, "transfer in the first cycle after a core reset is an ERROR");
                wait_core_ready();
            end else begin
                cycles_until_ready(1'b1, cycles);
                if (cycles > worst_rise) worst_rise = cycles;
            end
        end
        check(worst_fall <= 3, $sformatf("CORE_READY falls within 3 fabric cycles of core_rst_n (%0d)", worst_fall));
        check(worst_rise <= 8, $sformatf("CORE_READY rises within 8 fabric cycles of core_rst_n (%0d)", worst_rise));
        $display("CORE_READY after core_rst_n: falls in %0d, rises in %0d fabric cycles at most", worst_fall, worst_rise);
        clear_aborted();
    endtask

    // A reset of one or both domains at each offset into a read or write, then a write and
    // read of another word, which must return its own data.
    task automatic test_reset_sweep();
        int resp;
        logic [31:0] data;
        int waits;
        bit aborted;
        logic [15:0] addr_a;
        logic [15:0] addr_b;
        logic [31:0] old_value;
        logic [31:0] new_value;
        int outcome_okay [3];
        int outcome_error [3];

        abort_on_fabric_reset = 1'b1;
        for (int kind = 0; kind < 3; kind++) begin
            outcome_okay[kind] = 0;
            outcome_error[kind] = 0;
            for (int step = 0; step < 160; step++) begin
                for (int write = 0; write < 2; write++) begin
                    int core_extra;
                    int fabric_extra;
                    addr_a = 16'h0800 + 16'($urandom_range(0, 511) * 4);
                    addr_b = 16'h3800 + 16'($urandom_range(0, 511) * 4);
                    old_value = $urandom;
                    new_value = $urandom;
                    expect_write(addr_a, old_value, OKAY, "sweep set-up");
                    clear_aborted();
                    core_extra = $urandom_range(0, 60);
                    fabric_extra = $urandom_range(0, 60);
                    @(posedge fabric_clk);
                    #1;

                    fork
                        begin
                            transfer(addr_a, 1'(write), new_value, 3'd2, NONSEQ, resp, data, waits, aborted);
                        end
                        begin
                            #(step * 2.5);
                            if (kind != 1) core_rst_n = 1'b0;
                            if (kind != 0) fabric_reset_assert();
                            fork
                                begin
                                    if (kind != 1) begin
                                        #(200 + core_extra);
                                        core_rst_n = 1'b1;
                                    end
                                end
                                begin
                                    if (kind != 0) begin
                                        #(200 + fabric_extra);
                                        fabric_reset_release();
                                    end
                                end
                            join
                        end
                    join

                    if (!aborted) begin
                        if (resp == OKAY) begin
                            outcome_okay[kind]++;
                        end else begin
                            outcome_error[kind]++;
                        end
                        if (!write && resp == OKAY) begin
                            check(data == old_value, $sformatf("read answered OKAY across a reset gave %h, expected %h", data, old_value));
                        end
                    end

                    if (kind == 0 && !aborted && resp == ERROR) begin
                        read_word(SLAVE_STATUS, data, resp);
                        check(data[1], "ABORTED set by a transfer discarded by a core reset");
                    end

                    wait_core_ready();
                    expect_write(addr_b, ~old_value, OKAY, "first write after the reset");
                    expect_read(addr_b, ~old_value, OKAY, "first read after the reset returns its own word");
                    read_word(addr_a, data, resp);
                    check(resp == OKAY && (data == old_value || (write && data == new_value)),
                          $sformatf("word under the interrupted transfer reads %h (old %h, new %h)", data, old_value, new_value));
                end
            end
        end
        abort_on_fabric_reset = 1'b0;
        for (int kind = 0; kind < 3; kind++) begin
            $display("reset sweep %s: %0d OKAY, %0d ERROR", kind == 0 ? "core" : kind == 1 ? "fabric" : "both", outcome_okay[kind], outcome_error[kind]);
        end
    endtask

    initial begin
        #($urandom_range(0, 99) / 10.0);
        repeat (12) @(posedge fabric_clk);
        #1;
        fabric_rst_n = 1'b1;
        #($urandom_range(0, 97));
        core_rst_n = 1'b1;
        wait_core_ready();

        test_zero_wait();
        test_sizes();
        test_unmapped();
        test_registers();
        test_memories();
        test_refusals();
        test_pipelined();
        test_settle();
        test_core_ready_timing();
        test_reset_sweep();

        check(monitor_errors == 0, "AHB-Lite protocol monitor");
        $display("core clock offset %.2f ns", core_offset);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

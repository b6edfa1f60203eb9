`timescale 1ns/1ps

module tb_cdc_fifo;

    logic core_clk = 1'b0;
    logic fabric_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fabric_rst_n = 1'b0;

    real core_offset;

    initial begin
        core_offset = real'($urandom_range(0, 1249)) / 100.0;
        #(core_offset);
        forever #6.25 core_clk = ~core_clk;
    end

    always #10 fabric_clk = ~fabric_clk;

    // reset structure as in the tracker
    wire core_reset_n;
    wire fabric_alive;
    wire core_ready;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (1'b0),
        .rst_n_out (core_reset_n)
    );

    sync_2ff u_fabric_alive (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (fabric_rst_n),
        .q     (fabric_alive)
    );

    sync_2ff u_core_ready (
        .clk   (fabric_clk),
        .rst_n (fabric_rst_n),
        .d     (fabric_alive),
        .q     (core_ready)
    );

    // fabric to core
    logic        down_push = 1'b0;
    wire         down_ready;
    logic [31:0] down_data = 32'd0;
    wire         down_valid;
    logic        down_pop_enable = 1'b0;
    wire  [31:0] down_out;

    cdc_fifo #(
        .WIDTH     (32),
        .ADDR_BITS (2)
    ) u_down (
        .wr_clk      (fabric_clk),
        .wr_rst_n    (fabric_rst_n),
        .wr_released (core_ready),
        .wr_valid    (down_push),
        .wr_ready    (down_ready),
        .wr_data     (down_data),
        .rd_clk      (core_clk),
        .rd_rst_n    (core_reset_n),
        .rd_released (fabric_alive),
        .rd_valid    (down_valid),
        .rd_ready    (down_pop_enable),
        .rd_data     (down_out)
    );

    // core to fabric
    logic        up_push = 1'b0;
    wire         up_ready;
    logic [31:0] up_data = 32'd0;
    wire         up_valid;
    logic        up_pop_enable = 1'b0;
    wire  [31:0] up_out;

    cdc_fifo #(
        .WIDTH     (32),
        .ADDR_BITS (2)
    ) u_up (
        .wr_clk      (core_clk),
        .wr_rst_n    (core_reset_n),
        .wr_released (fabric_alive),
        .wr_valid    (up_push),
        .wr_ready    (up_ready),
        .wr_data     (up_data),
        .rd_clk      (fabric_clk),
        .rd_rst_n    (fabric_rst_n),
        .rd_released (core_ready),
        .rd_valid    (up_valid),
        .rd_ready    (up_pop_enable),
        .rd_data     (up_out)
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

    // An item carries its writer's epoch (one per release of the write half) and a
    // sequence number within it, with a check byte. The reader accepts only the next
    // item of the same epoch or the first item of a later epoch.
    function automatic logic [31:0] item(input int epoch, input int number);
        logic [11:0] e;
        logic [11:0] s;
        e = 12'(epoch);
        s = 12'(number);
        return {e, s, 8'(e) ^ 8'(s) ^ 8'hA5};
    endfunction

    int   down_epoch = 0;
    int   down_sequence = 0;
    bit   down_alive = 1'b0;
    int   down_last_epoch = -1;
    int   down_last_sequence = 0;
    int   down_delivered = 0;
    int   down_stale = 0;
    int   down_skipped = 0;
    int   down_corrupt = 0;
    int   down_pushed = 0;
    int   down_push_percent = 70;
    int   down_pop_percent = 50;

    int   up_epoch = 0;
    int   up_sequence = 0;
    bit   up_alive = 1'b0;
    int   up_last_epoch = -1;
    int   up_last_sequence = 0;
    int   up_delivered = 0;
    int   up_stale = 0;
    int   up_skipped = 0;
    int   up_corrupt = 0;
    int   up_pushed = 0;
    int   up_push_percent = 70;
    int   up_pop_percent = 50;

    // fabric-side writer of the down FIFO, fabric-side reader of the up FIFO
    always @(posedge fabric_clk) begin
        bit now_alive;
        if (down_push && down_ready && fabric_rst_n) begin
            down_sequence++;
            down_pushed++;
        end
        if (up_pop_enable && up_valid && fabric_rst_n) begin
            logic [11:0] e;
            logic [11:0] s;
            {e, s} = up_out[31:8];
            up_delivered++;
            if (up_out[7:0] != (8'(e) ^ 8'(s) ^ 8'hA5)) up_corrupt++;
            else if (int'(e) < up_last_epoch && up_last_epoch >= 0) up_stale++;
            else if (int'(e) == up_last_epoch && int'(s) != up_last_sequence + 1) up_skipped++;
            else if (int'(e) != up_last_epoch && s != 12'd0) up_skipped++;
            up_last_epoch = int'(e);
            up_last_sequence = int'(s);
        end
        #1;
        now_alive = fabric_rst_n && core_ready;
        if (now_alive && !down_alive) begin
            down_epoch++;
            down_sequence = 0;
        end
        down_alive = now_alive;
        down_push = ($urandom_range(0, 99) < down_push_percent);
        down_data = item(down_epoch, down_sequence);
        up_pop_enable = ($urandom_range(0, 99) < up_pop_percent);
    end

    // core-side reader of the down FIFO, core-side writer of the up FIFO
    always @(posedge core_clk) begin
        bit now_alive;
        if (up_push && up_ready && core_reset_n) begin
            up_sequence++;
            up_pushed++;
        end
        if (down_pop_enable && down_valid && core_reset_n) begin
            logic [11:0] e;
            logic [11:0] s;
            {e, s} = down_out[31:8];
            down_delivered++;
            if (down_out[7:0] != (8'(e) ^ 8'(s) ^ 8'hA5)) down_corrupt++;
            else if (int'(e) < down_last_epoch && down_last_epoch >= 0) down_stale++;
            else if (int'(e) == down_last_epoch && int'(s) != down_last_sequence + 1) down_skipped++;
            else if (int'(e) != down_last_epoch && s != 12'd0) down_skipped++;
            down_last_epoch = int'(e);
            down_last_sequence = int'(s);
        end
        #1;
        now_alive = core_reset_n && fabric_alive;
        if (now_alive && !up_alive) begin
            up_epoch++;
            up_sequence = 0;
        end
        up_alive = now_alive;
        up_push = ($urandom_range(0, 99) < up_push_percent);
        up_data = item(up_epoch, up_sequence);
        down_pop_enable = ($urandom_range(0, 99) < down_pop_percent);
    end

    task automatic reset_pulse(input int kind, input real start, input int core_length, input int fabric_length);
        #(start);
        fork
            begin
                if (kind != 1) begin
                    core_rst_n = 1'b0;
                    #(core_length);
                    core_rst_n = 1'b1;
                end
            end
            begin
                if (kind != 0) begin
                    fabric_rst_n = 1'b0;
                    #(fabric_length);
                    @(posedge fabric_clk);
                    #1;
                    fabric_rst_n = 1'b1;
                end
            end
        join
    endtask

    initial begin
        int before_down;
        int before_up;
        int stalled = 0;

        #205;
        @(posedge fabric_clk);
        #1;
        fabric_rst_n = 1'b1;
        #($urandom_range(0, 50));
        core_rst_n = 1'b1;

        for (int round = 0; round < 1500; round++) begin
            int kind;
            kind = round % 3;
            down_push_percent = $urandom_range(10, 100);
            down_pop_percent = $urandom_range(10, 100);
            up_push_percent = $urandom_range(10, 100);
            up_pop_percent = $urandom_range(10, 100);
            #($urandom_range(300, 600));
            down_push_percent = 100;
            down_pop_percent = 100;
            up_push_percent = 100;
            up_pop_percent = 100;
            before_down = down_delivered;
            before_up = up_delivered;
            #200;
            if (down_delivered == before_down || up_delivered == before_up) stalled++;
            reset_pulse(kind, real'($urandom_range(0, 400)) / 10.0, 200 + $urandom_range(0, 150), 200 + $urandom_range(0, 150));
        end
        #1000;

        check(down_corrupt == 0, $sformatf("fabric to core: no corrupted item (%0d)", down_corrupt));
        check(down_stale == 0, $sformatf("fabric to core: no item from before a reset after a later one (%0d)", down_stale));
        check(down_skipped == 0, $sformatf("fabric to core: no item lost or repeated inside an epoch (%0d)", down_skipped));
        check(up_corrupt == 0, $sformatf("core to fabric: no corrupted item (%0d)", up_corrupt));
        check(up_stale == 0, $sformatf("core to fabric: no item from before a reset after a later one (%0d)", up_stale));
        check(up_skipped == 0, $sformatf("core to fabric: no item lost or repeated inside an epoch (%0d)", up_skipped));
        check(stalled == 0, $sformatf("both FIFOs move between resets (%0d stalled rounds)", stalled));
        check(down_delivered > 10000 && up_delivered > 10000, $sformatf("traffic delivered (%0d down, %0d up)", down_delivered, up_delivered));
        $display("pushed %0d down, %0d up; delivered %0d down, %0d up; %0d epochs down, %0d up",
                 down_pushed, up_pushed, down_delivered, up_delivered, down_epoch, up_epoch);
        $display("core clock offset %.2f ns", core_offset);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

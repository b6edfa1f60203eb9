module ahb_slave (
    input             clk,
    input             rst_n,
    input             core_ready,
    input             ahb_hsel,
    input      [15:0] ahb_haddr,
    input      [1:0]  ahb_htrans,
    input             ahb_hwrite,
    input      [2:0]  ahb_hsize,
    input      [31:0] ahb_hwdata,
    input             ahb_hready,
    output     [31:0] ahb_hrdata,
    output            ahb_hreadyout,
    output            ahb_hresp,
    output            req_valid,
    input             req_ready,
    output     [48:0] req_data,
    input             rsp_valid,
    output            rsp_ready,
    input      [32:0] rsp_data
);

    localparam STATE_IDLE = 3'd0;
    localparam STATE_PUSH = 3'd1;
    localparam STATE_WAIT = 3'd2;
    localparam STATE_ERROR_FIRST = 3'd3;
    localparam STATE_ERROR_SECOND = 3'd4;

    localparam SETTLE_LAST = 3'd6;

    reg  [2:0]  state;
    reg         hreadyout_q;
    reg         hresp_q;
    reg  [31:0] hrdata_q;
    reg  [15:0] addr_q;
    reg         write_q;
    reg         status_write_q;
    reg         aborted;
    reg  [2:0]  settle_count;
    reg         settled;

    // address phase decode
    wire start = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire open_for_address = (state == STATE_IDLE) | (state == STATE_ERROR_SECOND);
    wire accept = open_for_address & start;

    wire word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    wire to_memory = (ahb_haddr[15:14] == 2'b00) | (ahb_haddr[15:10] == 6'b010000);
    wire to_registers = (ahb_haddr[15:6] == 10'h200);
    wire to_core = to_memory | to_registers;
    wire to_status = (ahb_haddr[15:2] == 14'h3FFF);

    wire accept_core = accept & word_access & to_core;
    wire accept_status = accept & word_access & to_status;
    wire accept_error = accept & ~(word_access & (to_core | to_status));

    // core side outcome
    wire core_ready_settled = settled & core_ready;
    wire core_lost = settled & ~core_ready & ((state == STATE_PUSH) | (state == STATE_WAIT));
    wire pushing = (state == STATE_PUSH) & core_ready_settled & req_ready;
    wire popping = (state == STATE_WAIT) & core_ready & rsp_valid;
    wire response_error = rsp_data[32];

    assign req_valid = (state == STATE_PUSH) & core_ready_settled;
    assign req_data = {write_q, addr_q, ahb_hwdata};
    assign rsp_ready = popping;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
        end else if (accept_core) begin
            state <= STATE_PUSH;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b0;
        end else if (accept_error) begin
            state <= STATE_ERROR_FIRST;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
        end else if (open_for_address) begin
            state <= STATE_IDLE;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
        end else if (core_lost) begin
            state <= STATE_ERROR_FIRST;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
        end else if (pushing) begin
            state <= STATE_WAIT;
        end else if (popping & response_error) begin
            state <= STATE_ERROR_FIRST;
            hreadyout_q <= 1'b0;
            hresp_q <= 1'b1;
        end else if (popping) begin
            state <= STATE_IDLE;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
        end else if (state == STATE_ERROR_FIRST) begin
            state <= STATE_ERROR_SECOND;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_q <= 16'd0;
            write_q <= 1'b0;
        end else if (accept_core) begin
            addr_q <= ahb_haddr;
            write_q <= ahb_hwrite;
        end
    end

    // slave status: an abort in the cycle of a clear leaves ABORTED set
    wire abort_event = core_lost;
    wire abort_clear = status_write_q & ahb_hwdata[1];
    wire aborted_next = (aborted & ~abort_clear) | abort_event;

    // read data; a SLAVE_STATUS read takes ABORTED as this edge leaves it, so that a
    // clearing write in its data phase right ahead of the read is seen
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hrdata_q <= 32'd0;
        end else if (accept_status & ~ahb_hwrite) begin
            hrdata_q <= {30'd0, aborted_next, core_ready_settled};
        end else if (popping) begin
            hrdata_q <= rsp_data[31:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_write_q <= 1'b0;
            aborted <= 1'b0;
        end else begin
            status_write_q <= accept_status & ahb_hwrite;
            aborted <= aborted_next;
        end
    end

    // Transfers to the core wait here after a fabric reset until the core's status has
    // made its round trip through both synchronizers, or the window runs out.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 3'd0;
            settled <= 1'b0;
        end else if (!settled) begin
            settle_count <= settle_count + 3'd1;
            settled <= core_ready | (settle_count == SETTLE_LAST);
        end
    end

    assign ahb_hrdata = hrdata_q;
    assign ahb_hreadyout = hreadyout_q;
    assign ahb_hresp = hresp_q;

endmodule

module cdc_fifo #(
    parameter WIDTH = 32,
    parameter ADDR_BITS = 2
) (
    input              wr_clk,
    input              wr_rst_n,
    input              wr_released,
    input              wr_valid,
    output             wr_ready,
    input  [WIDTH-1:0] wr_data,
    input              rd_clk,
    input              rd_rst_n,
    input              rd_released,
    output             rd_valid,
    input              rd_ready,
    output [WIDTH-1:0] rd_data
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg  [WIDTH-1:0]   storage [0:DEPTH-1];
    reg  [ADDR_BITS:0] wr_bin;
    reg  [ADDR_BITS:0] wr_gray;
    reg  [ADDR_BITS:0] rd_bin;
    reg  [ADDR_BITS:0] rd_gray;
    wire [ADDR_BITS:0] rd_gray_synced;
    wire [ADDR_BITS:0] wr_gray_synced;

    // write half

    wire [ADDR_BITS:0] wr_bin_next = wr_bin + {{ADDR_BITS{1'b0}}, 1'b1};
    wire [ADDR_BITS:0] full_gray = {~rd_gray_synced[ADDR_BITS:ADDR_BITS-1], rd_gray_synced[ADDR_BITS-2:0]};
    wire               full = (wr_gray == full_gray);
    wire               push = wr_valid & wr_ready;

    assign wr_ready = wr_released & ~full;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin <= {(ADDR_BITS+1){1'b0}};
            wr_gray <= {(ADDR_BITS+1){1'b0}};
        end else if (!wr_released) begin
            wr_bin <= {(ADDR_BITS+1){1'b0}};
            wr_gray <= {(ADDR_BITS+1){1'b0}};
        end else if (push) begin
            wr_bin <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    always @(posedge wr_clk) begin
        if (push) begin
            storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
        end
    end

    // The pointers cross with three stages, one more than the reset copies, so that
    // a half is held clear before it can see the other half's cleared pointer.
    sync_2ff #(
        .STAGES (3),
        .WIDTH  (ADDR_BITS + 1)
    ) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_synced)
    );

    // read half
    wire [ADDR_BITS:0] rd_bin_next = rd_bin + {{ADDR_BITS{1'b0}}, 1'b1};
    wire               pop = rd_valid & rd_ready;

    assign rd_valid = rd_released & (rd_gray != wr_gray_synced);
    assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin <= {(ADDR_BITS+1){1'b0}};
            rd_gray <= {(ADDR_BITS+1){1'b0}};
        end else if (!rd_released) begin
            rd_bin <= {(ADDR_BITS+1){1'b0}};
            rd_gray <= {(ADDR_BITS+1){1'b0}};
        end else if (pop) begin
            rd_bin <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    sync_2ff #(
        .STAGES (3),
        .WIDTH  (ADDR_BITS + 1)
    ) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_synced)
    );

endmodule

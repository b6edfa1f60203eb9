module ekf_tracker #(
    parameter ENGINE_MULTIPLIERS = 4
) (
    output        est_valid,
    input         est_ready,
    output        est_last,
    output [63:0] est_data,
    input         core_clk,
    input         core_rst_n,
    input         probe_valid,
    output        probe_ready,
    input         probe_last,
    input  [31:0] probe_data,
    input         fabric_clk,
    input         fabric_rst_n,
    input         ahb_hsel,
    input  [15:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    input         ahb_hwrite,
    input  [2:0]  ahb_hsize,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output [31:0] ahb_hrdata,
    output        ahb_hreadyout,
    output        ahb_hresp,
    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    // resets
    wire core_reset_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_reset_n)
    );

    wire fabric_reset_n = fabric_rst_n;

    // memory requests
    wire [5:0]   mat_en = 6'd0;
    wire [5:0]   mat_we = 6'd0;
    wire [53:0]  mat_addr = 54'd0;
    wire [191:0] mat_wdata = 192'd0;
    wire [191:0] mat_rdata;

    wire         state_en0 = 1'b0;
    wire         state_we0 = 1'b0;
    wire [8:0]   state_addr0 = 9'd0;
    wire [31:0]  state_wdata0 = 32'd0;
    wire [31:0]  state_rdata0;
    wire         state_en1 = 1'b0;
    wire [8:0]   state_addr1 = 9'd0;
    wire [31:0]  state_rdata1;

    wire         noise_en = 1'b0;
    wire         noise_we = 1'b0;
    wire [8:0]   noise_addr = 9'd0;
    wire [31:0]  noise_wdata = 32'd0;
    wire [31:0]  noise_rdata;

    wire         ring_en = 1'b0;
    wire         ring_we = 1'b0;
    wire [7:0]   ring_addr = 8'd0;
    wire [31:0]  ring_wdata = 32'd0;
    wire [31:0]  ring_rdata;

    // matrix memories
    sram_512x32 u_mat0 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .en0       (mat_en[0]),
        .we0       (mat_we[0]),
        .addr0     (mat_addr[8:0]),
        .wdata0    (mat_wdata[31:0]),
        .rdata0    (mat_rdata[31:0]),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    sram_512x32 u_mat1 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .en0       (mat_en[1]),
        .we0       (mat_we[1]),
        .addr0     (mat_addr[17:9]),
        .wdata0    (mat_wdata[63:32]),
        .rdata0    (mat_rdata[63:32]),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    sram_512x32 u_mat2 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .en0       (mat_en[2]),
        .we0       (mat_we[2]),
        .addr0     (mat_addr[26:18]),
        .wdata0    (mat_wdata[95:64]),
        .rdata0    (mat_rdata[95:64]),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    sram_512x32 u_mat3 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .en0       (mat_en[3]),
        .we0       (mat_we[3]),
        .addr0     (mat_addr[35:27]),
        .wdata0    (mat_wdata[127:96]),
        .rdata0    (mat_rdata[127:96]),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    sram_512x32 u_mat4 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .en0       (mat_en[4]),
        .we0       (mat_we[4]),
        .addr0     (mat_addr[44:36]),
        .wdata0    (mat_wdata[159:128]),
        .rdata0    (mat_rdata[159:128]),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    sram_512x32 u_mat5 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .en0       (mat_en[5]),
        .we0       (mat_we[5]),
        .addr0     (mat_addr[53:45]),
        .wdata0    (mat_wdata[191:160]),
        .rdata0    (mat_rdata[191:160]),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    // state, noise and ring memories
    sram_512x32 #(
        .USE_PORT1 (1)
    ) u_state_ram (
        .clk       (core_clk),
        .scan_mode (scan_mode),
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
        .clk       (core_clk),
        .scan_mode (scan_mode),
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
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .en0       (ring_en),
        .we0       (ring_we),
        .addr0     (ring_addr),
        .wdata0    (ring_wdata),
        .rdata0    (ring_rdata),
        .en1       (1'b0),
        .addr1     (8'd0),
        .rdata1    ()
    );

    // outputs until the datapath and host path are in place
    assign est_valid = 1'b0;
    assign est_last = 1'b0;
    assign est_data = 64'd0;
    assign probe_ready = 1'b0;
    assign ahb_hrdata = 32'd0;
    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp = 1'b0;
    assign scan_out = 8'd0;

endmodule

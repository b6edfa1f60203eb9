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

    wire fabric_alive;
    wire core_ready;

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

    // datapath requests and events
    wire [5:0]   dp_mat_en;
    wire [53:0]  dp_mat_addr;
    wire         dp_state_en;
    wire [8:0]   dp_state_addr;
    wire [31:0]  dp_state_wdata;
    wire         dp_state_en1;
    wire [8:0]   dp_state_addr1;
    wire         dp_noise_en;
    wire [8:0]   dp_noise_addr;
    wire         dp_ring_en;
    wire         dp_ring_we;
    wire [7:0]   dp_ring_addr;
    wire [31:0]  dp_ring_wdata;
    wire         host_ring_wait;

    wire         frame_start;
    wire [1:0]   frame_geom;
    wire [1:0]   frame_bank;
    wire         frame_discard;
    wire [1:0]   discard_geom;
    wire [1:0]   discard_bank;
    wire         frame_accepted;
    wire         geom_release;
    wire [1:0]   release_geom;
    wire         bank_release;
    wire [1:0]   release_bank;
    wire         frame_done;
    wire         est_drop;
    wire         est_frame_done;
    wire [11:0]  seeded;
    wire [11:0]  modes_held;

    wire         cfg_enable;
    wire [1:0]   cfg_geom_sel;
    wire [1:0]   cfg_bank_sel;
    wire [11:0]  seed_clear;
    wire [3:0]   geom_in_use;
    wire [2:0]   bank_in_use;
    wire         state_write_ok;

    // host path
    wire         req_push;
    wire         req_push_ready;
    wire [48:0]  req_push_data;
    wire         req_pop;
    wire         req_pop_valid;
    wire [48:0]  req_pop_data;
    wire         rsp_push;
    wire         rsp_push_ready;
    wire [32:0]  rsp_push_data;
    wire         rsp_pop;
    wire         rsp_pop_valid;
    wire [32:0]  rsp_pop_data;

    wire         host_cfg_en;
    wire         host_cfg_we;
    wire [3:0]   host_cfg_offset;
    wire [31:0]  host_cfg_wdata;
    wire [31:0]  host_cfg_rdata;
    wire         host_cfg_err;

    ahb_slave u_ahb_slave (
        .clk           (fabric_clk),
        .rst_n         (fabric_rst_n),
        .core_ready    (core_ready),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .req_valid     (req_push),
        .req_ready     (req_push_ready),
        .req_data      (req_push_data),
        .rsp_valid     (rsp_pop_valid),
        .rsp_ready     (rsp_pop),
        .rsp_data      (rsp_pop_data)
    );

    cdc_fifo #(
        .WIDTH     (49),
        .ADDR_BITS (2)
    ) u_req_fifo (
        .wr_clk      (fabric_clk),
        .wr_rst_n    (fabric_rst_n),
        .wr_released (core_ready),
        .wr_valid    (req_push),
        .wr_ready    (req_push_ready),
        .wr_data     (req_push_data),
        .rd_clk      (core_clk),
        .rd_rst_n    (core_reset_n),
        .rd_released (fabric_alive),
        .rd_valid    (req_pop_valid),
        .rd_ready    (req_pop),
        .rd_data     (req_pop_data)
    );

    cdc_fifo #(
        .WIDTH     (33),
        .ADDR_BITS (2)
    ) u_rsp_fifo (
        .wr_clk      (core_clk),
        .wr_rst_n    (core_reset_n),
        .wr_released (fabric_alive),
        .wr_valid    (rsp_push),
        .wr_ready    (rsp_push_ready),
        .wr_data     (rsp_push_data),
        .rd_clk      (fabric_clk),
        .rd_rst_n    (fabric_rst_n),
        .rd_released (core_ready),
        .rd_valid    (rsp_pop_valid),
        .rd_ready    (rsp_pop),
        .rd_data     (rsp_pop_data)
    );

    cfg_regs u_cfg_regs (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .host_en        (host_cfg_en),
        .host_we        (host_cfg_we),
        .host_offset    (host_cfg_offset),
        .host_wdata     (host_cfg_wdata),
        .host_rdata     (host_cfg_rdata),
        .host_err       (host_cfg_err),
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

    // memory requests
    wire [5:0]   mat_en;
    wire [5:0]   mat_we;
    wire [53:0]  mat_addr;
    wire [31:0]  mat_wdata;
    wire [191:0] mat_rdata;

    wire         state_en0;
    wire         state_we0;
    wire [8:0]   state_addr0;
    wire [31:0]  state_wdata0;
    wire [31:0]  state_rdata0;
    wire         state_en1;
    wire [8:0]   state_addr1;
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

    mem_host u_mem_host (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .fabric_alive   (fabric_alive),
        .req_valid      (req_pop_valid),
        .req_ready      (req_pop),
        .req_data       (req_pop_data),
        .rsp_valid      (rsp_push),
        .rsp_ready      (rsp_push_ready),
        .rsp_data       (rsp_push_data),
        .cfg_en         (host_cfg_en),
        .cfg_we         (host_cfg_we),
        .cfg_offset     (host_cfg_offset),
        .cfg_wdata      (host_cfg_wdata),
        .cfg_rdata      (host_cfg_rdata),
        .cfg_err        (host_cfg_err),
        .geom_in_use    (geom_in_use),
        .bank_in_use    (bank_in_use),
        .state_write_ok (state_write_ok),
        .modes_held     (modes_held),
        .dp_mat_en      (dp_mat_en),
        .dp_mat_addr    (dp_mat_addr),
        .dp_state_en    (dp_state_en),
        .dp_state_we    (dp_state_en),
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
        .host_ring_wait (host_ring_wait),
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

    // probe input and projection
    wire         frame_ready;
    wire [2:0]   ready_slot;
    wire [1:0]   ready_geom;
    wire [1:0]   ready_bank;
    wire         frame_take;
    wire         proj_busy;
    wire [8:0]   proj_cycles_left;
    wire         slot_free;
    wire [2:0]   free_slot;
    wire         proj_ring_en;
    wire [7:0]   proj_ring_addr;

    wire         meas_valid;
    wire [3:0]   meas_mode;
    wire [23:0]  meas_i;
    wire [23:0]  meas_q;
    wire [1:0]   meas_bank;
    wire         meas_last;

    probe_in u_probe_in (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .probe_valid      (probe_valid),
        .probe_ready      (probe_ready),
        .probe_last       (probe_last),
        .probe_data       (probe_data),
        .cfg_enable       (cfg_enable),
        .cfg_geom_sel     (cfg_geom_sel),
        .cfg_bank_sel     (cfg_bank_sel),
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
        .host_ring_wait   (host_ring_wait),
        .dp_ring_en       (dp_ring_en),
        .dp_ring_we       (dp_ring_we),
        .dp_ring_addr     (dp_ring_addr),
        .dp_ring_wdata    (dp_ring_wdata)
    );

    proj_array u_proj_array (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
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
        .dp_mat_en        (dp_mat_en),
        .dp_mat_addr      (dp_mat_addr),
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

    // engine and output unit
    wire         est_in_valid;
    wire [3:0]   est_in_mode;
    wire [23:0]  est_in_xi;
    wire [23:0]  est_in_xq;
    wire [23:0]  est_in_omega;
    wire [23:0]  est_in_gamma;

    ekf_engine #(
        .ENGINE_MULTIPLIERS (ENGINE_MULTIPLIERS)
    ) u_engine (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .meas_valid      (meas_valid),
        .meas_mode       (meas_mode),
        .meas_i          (meas_i),
        .meas_q          (meas_q),
        .meas_bank       (meas_bank),
        .meas_last       (meas_last),
        .noise_en        (dp_noise_en),
        .noise_addr      (dp_noise_addr),
        .noise_rdata     (noise_rdata),
        .state_rd_en     (dp_state_en1),
        .state_rd_addr   (dp_state_addr1),
        .state_rdata     (state_rdata1),
        .state_wr_en     (dp_state_en),
        .state_wr_addr   (dp_state_addr),
        .state_wr_data   (dp_state_wdata),
        .seed_clear      (seed_clear),
        .seeded          (seeded),
        .modes_held      (modes_held),
        .bank_release    (bank_release),
        .bank_release_id (release_bank),
        .frame_done      (frame_done),
        .est_in_valid    (est_in_valid),
        .est_in_mode     (est_in_mode),
        .est_in_xi       (est_in_xi),
        .est_in_xq       (est_in_xq),
        .est_in_omega    (est_in_omega),
        .est_in_gamma    (est_in_gamma),
        .est_in_last     ()
    );

    est_out u_est_out (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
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

    // matrix memories
    sram_512x32 u_mat0 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .en0       (mat_en[0]),
        .we0       (mat_we[0]),
        .addr0     (mat_addr[8:0]),
        .wdata0    (mat_wdata),
        .rdata0    (mat_rdata[31:0]),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    sram_512x32 u_mat1 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .en0       (mat_en[1]),
        .we0       (mat_we[1]),
        .addr0     (mat_addr[17:9]),
        .wdata0    (mat_wdata),
        .rdata0    (mat_rdata[63:32]),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    sram_512x32 u_mat2 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .en0       (mat_en[2]),
        .we0       (mat_we[2]),
        .addr0     (mat_addr[26:18]),
        .wdata0    (mat_wdata),
        .rdata0    (mat_rdata[95:64]),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    sram_512x32 u_mat3 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .en0       (mat_en[3]),
        .we0       (mat_we[3]),
        .addr0     (mat_addr[35:27]),
        .wdata0    (mat_wdata),
        .rdata0    (mat_rdata[127:96]),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    sram_512x32 u_mat4 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .en0       (mat_en[4]),
        .we0       (mat_we[4]),
        .addr0     (mat_addr[44:36]),
        .wdata0    (mat_wdata),
        .rdata0    (mat_rdata[159:128]),
        .en1       (1'b0),
        .addr1     (9'd0),
        .rdata1    ()
    );

    sram_512x32 u_mat5 (
        .clk       (core_clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .en0       (mat_en[5]),
        .we0       (mat_we[5]),
        .addr0     (mat_addr[53:45]),
        .wdata0    (mat_wdata),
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
        .scan_en   (scan_en),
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
        .scan_en   (scan_en),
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
        .scan_en   (scan_en),
        .en0       (ring_en),
        .we0       (ring_we),
        .addr0     (ring_addr),
        .wdata0    (ring_wdata),
        .rdata0    (ring_rdata),
        .en1       (1'b0),
        .addr1     (8'd0),
        .rdata1    ()
    );

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

endmodule

module mem_host (
    input              clk,
    input              rst_n,
    input              fabric_alive,
    input              req_valid,
    output             req_ready,
    input      [48:0]  req_data,
    output             rsp_valid,
    input              rsp_ready,
    output     [32:0]  rsp_data,
    output             cfg_en,
    output             cfg_we,
    output     [3:0]   cfg_offset,
    output     [31:0]  cfg_wdata,
    input      [31:0]  cfg_rdata,
    input              cfg_err,
    input      [3:0]   geom_in_use,
    input      [2:0]   bank_in_use,
    input              state_write_ok,
    input      [11:0]  modes_held,
    input      [5:0]   dp_mat_en,
    input      [53:0]  dp_mat_addr,
    input              dp_state_en,
    input              dp_state_we,
    input      [8:0]   dp_state_addr,
    input      [31:0]  dp_state_wdata,
    input              dp_state_en1,
    input      [8:0]   dp_state_addr1,
    input              dp_noise_en,
    input      [8:0]   dp_noise_addr,
    input              dp_ring_en,
    input              dp_ring_we,
    input      [7:0]   dp_ring_addr,
    input      [31:0]  dp_ring_wdata,
    output             host_ring_wait,
    output     [5:0]   mat_en,
    output     [5:0]   mat_we,
    output     [53:0]  mat_addr,
    output     [31:0]  mat_wdata,
    input      [191:0] mat_rdata,
    output             state_en0,
    output             state_we0,
    output     [8:0]   state_addr0,
    output     [31:0]  state_wdata0,
    output             state_en1,
    output     [8:0]   state_addr1,
    input      [31:0]  state_rdata1,
    output             noise_en,
    output             noise_we,
    output     [8:0]   noise_addr,
    output     [31:0]  noise_wdata,
    input      [31:0]  noise_rdata,
    output             ring_en,
    output             ring_we,
    output     [7:0]   ring_addr,
    output     [31:0]  ring_wdata,
    input      [31:0]  ring_rdata
);

    localparam STEP_IDLE = 2'd0;
    localparam STEP_ISSUE = 2'd1;
    localparam STEP_READ = 2'd2;
    localparam STEP_RESPOND = 2'd3;

    localparam SOURCE_STATE = 4'd6;
    localparam SOURCE_NOISE = 4'd7;
    localparam SOURCE_RING = 4'd8;

    reg  [1:0]  step;
    reg         write_q;
    reg  [15:0] addr_q;
    reg  [31:0] wdata_q;
    reg  [1:0]  wait_count;
    reg  [3:0]  source;
    reg         rsp_err_q;
    reg  [31:0] rsp_rdata_q;

    // request decode
    wire [8:0] word = addr_q[10:2];
    wire [2:0] block = addr_q[13:11];
    wire       low_space = (addr_q[15:14] == 2'b00);
    wire       to_mat = low_space & (block < 3'd6);
    wire       to_state = low_space & (block == 3'd6);
    wire       to_noise = low_space & (block == 3'd7);
    wire       to_ring = (addr_q[15:10] == 6'b010000);
    wire       to_cfg = (addr_q[15:6] == 10'h200);

    wire [1:0] word_geom = word[8:7];
    wire [15:0] held_by_index = {4'd0, modes_held};
    wire       word_in_bank0 = (word < 9'd144);
    wire       word_in_bank1 = ~word_in_bank0 & (word < 9'd288);
    wire       word_in_bank2 = ~word_in_bank0 & ~word_in_bank1 & (word < 9'd432);

    wire mat_refused = write_q & geom_in_use[word_geom];
    wire state_refused = write_q & ~state_write_ok;
    wire noise_refused = write_q & ((word_in_bank0 & bank_in_use[0]) | (word_in_bank1 & bank_in_use[1]) | (word_in_bank2 & bank_in_use[2]));
    wire ring_refused = write_q;
    wire unmapped = ~(to_mat | to_state | to_noise | to_ring | to_cfg);

    wire refused = (to_mat & mat_refused) | (to_state & state_refused) | (to_noise & noise_refused) | (to_ring & ring_refused) | unmapped;

    // port slots left free by the datapath
    wire [5:0] mat_select = 6'd1 << block;
    wire       mat_free = ~|(dp_mat_en & mat_select);
    wire       state_held = ~word[8] & held_by_index[word[7:4]];
    wire       state_free = write_q ? ~dp_state_en : (~dp_state_en1 & ~state_held);
    wire       noise_free = ~dp_noise_en;
    wire       ring_free = ~dp_ring_en;

    wire port_free = (to_mat & mat_free) | (to_state & state_free) | (to_noise & noise_free) | (to_ring & ring_free);

    wire issuing = fabric_alive & (step == STEP_ISSUE);
    wire respond_now = issuing & (to_cfg | refused);
    wire host_go = issuing & ~respond_now & port_free;

    wire host_mat = host_go & to_mat;
    wire host_state = host_go & to_state;
    wire host_noise = host_go & to_noise;
    wire host_ring = host_go & to_ring;

    // A waiting ring read holds back the pop of the probe write buffer, which
    // can otherwise take every cycle that the projection leaves. The hold
    // feeds dp_ring_en, so it must never depend on it.
    assign host_ring_wait = issuing & to_ring & ~ring_refused;

    assign req_ready = fabric_alive & (step == STEP_IDLE);
    assign rsp_valid = fabric_alive & (step == STEP_RESPOND);
    assign rsp_data = {rsp_err_q, rsp_rdata_q};

    assign cfg_en = issuing & to_cfg;
    assign cfg_we = write_q;
    assign cfg_offset = addr_q[5:2];
    assign cfg_wdata = wdata_q;

    // sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            wait_count <= 2'd0;
        end else if (!fabric_alive) begin
            step <= STEP_IDLE;
            wait_count <= 2'd0;
        end else begin
            case (step)
                STEP_IDLE: begin
                    if (req_valid) begin
                        step <= STEP_ISSUE;
                    end
                end
                STEP_ISSUE: begin
                    if (respond_now) begin
                        step <= STEP_RESPOND;
                    end else if (host_go & write_q) begin
                        step <= STEP_RESPOND;
                    end else if (host_go) begin
                        step <= STEP_READ;
                        wait_count <= 2'd0;
                    end
                end
                STEP_READ: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd2) begin
                        step <= STEP_RESPOND;
                    end
                end
                default: begin
                    if (rsp_ready) begin
                        step <= STEP_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            addr_q <= 16'd0;
            wdata_q <= 32'd0;
        end else if (req_ready & req_valid) begin
            write_q <= req_data[48];
            addr_q <= req_data[47:32];
            wdata_q <= req_data[31:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source <= 4'd0;
        end else if (host_go) begin
            if (to_mat) begin
                source <= {1'b0, block};
            end else if (to_state) begin
                source <= SOURCE_STATE;
            end else if (to_noise) begin
                source <= SOURCE_NOISE;
            end else begin
                source <= SOURCE_RING;
            end
        end
    end

    // response
    reg [31:0] read_word;

    always @(*) begin
        case (source)
            4'd0: read_word = mat_rdata[31:0];
            4'd1: read_word = mat_rdata[63:32];
            4'd2: read_word = mat_rdata[95:64];
            4'd3: read_word = mat_rdata[127:96];
            4'd4: read_word = mat_rdata[159:128];
            4'd5: read_word = mat_rdata[191:160];
            SOURCE_STATE: read_word = state_rdata1;
            SOURCE_NOISE: read_word = noise_rdata;
            default: read_word = ring_rdata;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_err_q <= 1'b0;
            rsp_rdata_q <= 32'd0;
        end else if (respond_now) begin
            rsp_err_q <= refused | cfg_err;
            rsp_rdata_q <= (refused | cfg_err | write_q) ? 32'd0 : cfg_rdata;
        end else if (host_go) begin
            rsp_err_q <= 1'b0;
            rsp_rdata_q <= 32'd0;
        end else if ((step == STEP_READ) & (wait_count == 2'd2)) begin
            rsp_err_q <= 1'b0;
            rsp_rdata_q <= read_word;
        end
    end

    // requests to the memories, datapath first
    assign mat_en = dp_mat_en | ({6{host_mat}} & mat_select);
    assign mat_we = {6{host_mat & write_q}} & mat_select & ~dp_mat_en;
    assign mat_wdata = wdata_q;

    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : g_mat_addr
            assign mat_addr[9*i+8:9*i] = dp_mat_en[i] ? dp_mat_addr[9*i+8:9*i] : word;
        end
    endgenerate

    wire host_state_write = host_state & write_q;
    wire host_state_read = host_state & ~write_q;

    assign state_en0 = dp_state_en | host_state_write;
    assign state_we0 = dp_state_en ? dp_state_we : host_state_write;
    assign state_addr0 = dp_state_en ? dp_state_addr : word;
    assign state_wdata0 = dp_state_en ? dp_state_wdata : wdata_q;
    assign state_en1 = dp_state_en1 | host_state_read;
    assign state_addr1 = dp_state_en1 ? dp_state_addr1 : word;

    assign noise_en = dp_noise_en | host_noise;
    assign noise_we = ~dp_noise_en & host_noise & write_q;
    assign noise_addr = dp_noise_en ? dp_noise_addr : word;
    assign noise_wdata = wdata_q;

    assign ring_en = dp_ring_en | host_ring;
    assign ring_we = dp_ring_en & dp_ring_we;
    assign ring_addr = dp_ring_en ? dp_ring_addr : word[7:0];
    assign ring_wdata = dp_ring_wdata;

endmodule

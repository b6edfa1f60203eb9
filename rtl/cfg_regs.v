module cfg_regs (
    input             clk,
    input             rst_n,
    input             host_en,
    input             host_we,
    input      [3:0]  host_offset,
    input      [31:0] host_wdata,
    output reg [31:0] host_rdata,
    output reg        host_err,
    output            cfg_enable,
    output     [1:0]  cfg_geom_sel,
    output     [1:0]  cfg_bank_sel,
    input             frame_start,
    input      [1:0]  frame_geom,
    input      [1:0]  frame_bank,
    input             frame_discard,
    input      [1:0]  discard_geom,
    input      [1:0]  discard_bank,
    input             frame_accepted,
    input             geom_release,
    input      [1:0]  release_geom,
    input             bank_release,
    input      [1:0]  release_bank,
    input             frame_done,
    input             est_drop,
    input             est_frame_done,
    input      [11:0] seeded,
    output     [11:0] seed_clear,
    output     [3:0]  geom_in_use,
    output     [2:0]  bank_in_use,
    output            state_write_ok
);

    localparam OFFSET_CTRL = 4'h0;
    localparam OFFSET_SELECT = 4'h1;
    localparam OFFSET_SEED_CLEAR = 4'h2;
    localparam OFFSET_STATUS = 4'h3;
    localparam OFFSET_IN_USE = 4'h4;
    localparam OFFSET_FRAMES = 4'h5;
    localparam OFFSET_ERRORS = 4'h6;
    localparam OFFSET_VERSION = 4'h7;

    localparam VERSION = 32'h00E4_0002;

    reg         enable;
    reg  [1:0]  geom_sel;
    reg  [1:0]  bank_sel;
    reg  [11:0] seed_clear_q;
    reg  [1:0]  last_geom;
    reg  [1:0]  last_bank;
    reg  [4:0]  in_flight;
    reg  [15:0] frames_accepted;
    reg  [15:0] frames_estimated;
    reg  [15:0] estimates_dropped;
    reg  [15:0] framing_errors;

    // host access
    wire write_ctrl = host_en & host_we & (host_offset == OFFSET_CTRL);
    wire write_select = host_en & host_we & (host_offset == OFFSET_SELECT) & (host_wdata[5:4] != 2'd3);
    wire write_seed_clear = host_en & host_we & (host_offset == OFFSET_SEED_CLEAR);

    always @(*) begin
        host_err = 1'b0;
        host_rdata = 32'd0;
        case (host_offset)
            OFFSET_CTRL: host_rdata = {31'd0, enable};
            OFFSET_SELECT: begin
                host_rdata = {26'd0, bank_sel, 2'd0, geom_sel};
                host_err = host_we & (host_wdata[5:4] == 2'd3);
            end
            OFFSET_SEED_CLEAR: host_rdata = 32'd0;
            OFFSET_STATUS: begin
                host_rdata = {7'd0, (in_flight != 5'd0), 2'd0, last_bank, 2'd0, last_geom, 4'd0, seeded};
                host_err = host_we;
            end
            OFFSET_IN_USE: begin
                host_rdata = {21'd0, bank_in_use, 4'd0, geom_in_use};
                host_err = host_we;
            end
            OFFSET_FRAMES: begin
                host_rdata = {frames_estimated, frames_accepted};
                host_err = host_we;
            end
            OFFSET_ERRORS: begin
                host_rdata = {framing_errors, estimates_dropped};
                host_err = host_we;
            end
            OFFSET_VERSION: begin
                host_rdata = VERSION;
                host_err = host_we;
            end
            default: host_err = 1'b1;
        endcase
    end

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            geom_sel <= 2'd0;
            bank_sel <= 2'd0;
            seed_clear_q <= 12'd0;
        end else begin
            if (write_ctrl) begin
                enable <= host_wdata[0];
            end
            if (write_select) begin
                geom_sel <= host_wdata[1:0];
                bank_sel <= host_wdata[5:4];
            end
            seed_clear_q <= write_seed_clear ? host_wdata[11:0] : 12'd0;
        end
    end

    assign cfg_enable = enable;
    assign cfg_geom_sel = geom_sel;
    assign cfg_bank_sel = bank_sel;
    assign seed_clear = seed_clear_q;

    // A count steps by up - down_a - down_b each cycle, modulo 32. Up and
    // down_a come from the probe stream's valid and last inputs, late in the
    // cycle, so the three stepped values are formed from the count alone and
    // the steps only choose among them; as one sum, the late inputs ran
    // through four full adders (stage margin after placement).
    function [4:0] step_count;
        input [4:0] count;
        input       up;
        input       down_a;
        input       down_b;
        begin
            case ({up, down_a, down_b})
                3'b100: step_count = count + 5'd1;
                3'b010, 3'b001, 3'b111: step_count = count - 5'd1;
                3'b011: step_count = count - 5'd2;
                default: step_count = count;
            endcase
        end
    endfunction

    // frames in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 5'd0;
            last_geom <= 2'd0;
            last_bank <= 2'd0;
        end else begin
            in_flight <= step_count(in_flight, frame_start, frame_discard, frame_done);
            if (frame_start) begin
                last_geom <= frame_geom;
                last_bank <= frame_bank;
            end
        end
    end

    assign state_write_ok = ~enable & (in_flight == 5'd0);

    // geometry sets and noise banks in use
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_geom
            wire take = frame_start & (frame_geom == g);
            wire drop = frame_discard & (discard_geom == g);
            wire release_now = geom_release & (release_geom == g);

            reg [4:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 5'd0;
                end else begin
                    count <= step_count(count, take, drop, release_now);
                end
            end

            assign geom_in_use[g] = (enable & (geom_sel == g)) | (count != 5'd0);
        end

        for (g = 0; g < 3; g = g + 1) begin : g_bank
            wire take = frame_start & (frame_bank == g);
            wire drop = frame_discard & (discard_bank == g);
            wire release_now = bank_release & (release_bank == g);

            reg [4:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 5'd0;
                end else begin
                    count <= step_count(count, take, drop, release_now);
                end
            end

            assign bank_in_use[g] = (enable & (bank_sel == g)) | (count != 5'd0);
        end
    endgenerate

    // The error counts hold at their largest value. Frame discard comes late
    // in the cycle, so the held value is formed from the count alone and the
    // enable only chooses it.
    wire [15:0] estimates_dropped_next = (estimates_dropped == 16'hFFFF) ? estimates_dropped : estimates_dropped + 16'd1;
    wire [15:0] framing_errors_next = (framing_errors == 16'hFFFF) ? framing_errors : framing_errors + 16'd1;

    // counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_accepted <= 16'd0;
            frames_estimated <= 16'd0;
            estimates_dropped <= 16'd0;
            framing_errors <= 16'd0;
        end else begin
            if (frame_accepted) begin
                frames_accepted <= frames_accepted + 16'd1;
            end
            if (est_frame_done) begin
                frames_estimated <= frames_estimated + 16'd1;
            end
            if (est_drop) begin
                estimates_dropped <= estimates_dropped_next;
            end
            if (frame_discard) begin
                framing_errors <= framing_errors_next;
            end
        end
    end

endmodule

module proj_array (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             frame_ready,
    input      [2:0]  ready_slot,
    input      [1:0]  ready_geom,
    input      [1:0]  ready_bank,
    output            frame_take,
    output            proj_busy,
    output     [8:0]  proj_cycles_left,
    output reg        slot_free,
    output reg [2:0]  free_slot,
    output reg        geom_release,
    output reg [1:0]  release_geom,

    output            proj_ring_en,
    output     [7:0]  proj_ring_addr,
    input      [31:0] ring_rdata,

    output     [5:0]  dp_mat_en,
    output     [53:0] dp_mat_addr,
    input      [31:0] mat0_rdata,
    input      [31:0] mat1_rdata,
    input      [31:0] mat2_rdata,
    input      [31:0] mat3_rdata,
    input      [31:0] mat4_rdata,
    input      [31:0] mat5_rdata,

    output reg        meas_valid,
    output reg [3:0]  meas_mode,
    output reg [23:0] meas_i,
    output reg [23:0] meas_q,
    output reg [1:0]  meas_bank,
    output reg        meas_last
);

    localparam LAST_CYCLE = 9'd383;

    // frame sequencing
    reg       running;
    reg [8:0] cycle;
    reg [1:0] phase;
    reg [6:0] word;
    reg [2:0] slot;
    reg [1:0] geom;
    reg [1:0] bank;

    wire at_end = running & (cycle == LAST_CYCLE);
    wire start = frame_ready & (~running | at_end);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            cycle <= 9'd0;
            phase <= 2'd0;
            word <= 7'd0;
            slot <= 3'd0;
            geom <= 2'd0;
            bank <= 2'd0;
        end else if (start) begin
            running <= 1'b1;
            cycle <= 9'd0;
            phase <= 2'd0;
            word <= 7'd0;
            slot <= ready_slot;
            geom <= ready_geom;
            bank <= ready_bank;
        end else if (running) begin
            running <= ~at_end;
            cycle <= cycle + 9'd1;
            if (phase == 2'd2) begin
                phase <= 2'd0;
                word <= word + 7'd1;
            end else begin
                phase <= phase + 2'd1;
            end
        end
    end

    assign frame_take = start;
    assign proj_busy = running;
    assign proj_cycles_left = running ? (LAST_CYCLE - cycle) : 9'd0;

    // releases after the last reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_free <= 1'b0;
            free_slot <= 3'd0;
            geom_release <= 1'b0;
            release_geom <= 2'd0;
        end else begin
            slot_free <= running & (cycle == LAST_CYCLE - 9'd1);
            free_slot <= slot;
            geom_release <= at_end;
            release_geom <= geom;
        end
    end

    // memory requests
    wire [8:0] mat_addr = {geom, word};

    assign dp_mat_en[0] = running & (phase == 2'd0);
    assign dp_mat_en[1] = running & (phase == 2'd1);
    assign dp_mat_en[2] = running & (phase == 2'd2);
    assign dp_mat_en[3] = running & (phase == 2'd0);
    assign dp_mat_en[4] = running & (phase == 2'd1);
    assign dp_mat_en[5] = running & (phase == 2'd2);
    assign dp_mat_addr = {6{mat_addr}};

    assign proj_ring_en = running & ~cycle[0];
    assign proj_ring_addr = {slot, cycle[5:1]};

    // read pipeline: issue, three cycles of memory latency, data
    reg [2:0] valid_pipe;
    reg [2:0] first_pipe;
    reg [2:0] last_pipe;
    reg [2:0] odd_pipe;
    reg [5:0] phase_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 3'd0;
            first_pipe <= 3'd0;
            last_pipe <= 3'd0;
            odd_pipe <= 3'd0;
            phase_pipe <= 6'd0;
        end else begin
            valid_pipe <= {valid_pipe[1:0], running};
            first_pipe <= {first_pipe[1:0], running & (cycle[5:0] == 6'd0)};
            last_pipe <= {last_pipe[1:0], running & (cycle[5:0] == 6'd63)};
            odd_pipe <= {odd_pipe[1:0], cycle[0]};
            phase_pipe <= {phase_pipe[3:0], phase};
        end
    end

    wire       data_valid = valid_pipe[2];
    wire       data_odd = odd_pipe[2];
    wire [1:0] data_phase = phase_pipe[5:4];

    // coefficient and sample selection
    reg [31:0] bank_a;
    reg [31:0] bank_b;

    always @(*) begin
        case (data_phase)
            2'd1: begin
                bank_a = mat1_rdata;
                bank_b = mat4_rdata;
            end
            2'd2: begin
                bank_a = mat2_rdata;
                bank_b = mat5_rdata;
            end
            default: begin
                bank_a = mat0_rdata;
                bank_b = mat3_rdata;
            end
        endcase
    end

    // The odd sample is kept from the even cycle's ring word, because the
    // wrapper's capture flop holds a word for one cycle only.
    reg [15:0] odd_sample;

    always @(posedge clk) begin
        if (data_valid & ~data_odd) begin
            odd_sample <= ring_rdata[31:16];
        end
    end

    wire [15:0] sample = data_odd ? odd_sample : ring_rdata[15:0];

    // multiply and accumulate
    reg [1:0] mac_valid;
    reg [1:0] mac_first;
    reg [2:0] mac_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_valid <= 2'd0;
            mac_first <= 2'd0;
            mac_last <= 3'd0;
        end else begin
            mac_valid <= {mac_valid[0], data_valid};
            mac_first <= {mac_first[0], first_pipe[2]};
            mac_last <= {mac_last[1:0], last_pipe[2]};
        end
    end

    wire mac_clk;

    clock_gate u_mac_gate (
        .clk     (clk),
        .en      (data_valid | mac_valid[0] | mac_valid[1]),
        .test_en (scan_en),
        .gclk    (mac_clk)
    );

    reg [15:0] sample_q;

    always @(posedge mac_clk) begin
        sample_q <= sample;
    end

    wire [23:0] result0;
    wire [23:0] result1;
    wire [23:0] result2;
    wire [23:0] result3;

    proj_mac u_mac0 (
        .clk         (mac_clk),
        .first       (mac_first[1]),
        .coefficient (bank_a[15:0]),
        .sample      (sample_q),
        .result      (result0)
    );

    proj_mac u_mac1 (
        .clk         (mac_clk),
        .first       (mac_first[1]),
        .coefficient (bank_a[31:16]),
        .sample      (sample_q),
        .result      (result1)
    );

    proj_mac u_mac2 (
        .clk         (mac_clk),
        .first       (mac_first[1]),
        .coefficient (bank_b[15:0]),
        .sample      (sample_q),
        .result      (result2)
    );

    proj_mac u_mac3 (
        .clk         (mac_clk),
        .first       (mac_first[1]),
        .coefficient (bank_b[31:16]),
        .sample      (sample_q),
        .result      (result3)
    );

    // hand-over to the engine, one mode a cycle
    reg [2:0]  out_pass;
    reg [1:0]  out_bank;
    reg [2:0]  issue_pass;
    reg        second_pending;
    reg [23:0] second_i;
    reg [23:0] second_q;

    wire sums_done = mac_last[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_pass <= 3'd0;
            out_pass <= 3'd0;
            out_bank <= 2'd0;
        end else begin
            if (start) begin
                issue_pass <= 3'd0;
            end else if (running & (cycle[5:0] == 6'd63)) begin
                issue_pass <= issue_pass + 3'd1;
            end
            if (running & (cycle[5:0] == 6'd63)) begin
                out_pass <= issue_pass;
                out_bank <= bank;
            end
        end
    end

    always @(posedge clk) begin
        if (sums_done) begin
            second_i <= result2;
            second_q <= result3;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_pending <= 1'b0;
            meas_valid <= 1'b0;
            meas_mode <= 4'd0;
            meas_bank <= 2'd0;
            meas_last <= 1'b0;
        end else begin
            second_pending <= sums_done;
            meas_valid <= sums_done | second_pending;
            if (sums_done) begin
                meas_mode <= {out_pass, 1'b0};
                meas_bank <= out_bank;
                meas_last <= 1'b0;
            end else if (second_pending) begin
                meas_mode <= {out_pass, 1'b1};
                meas_last <= (out_pass == 3'd5);
            end
        end
    end

    always @(posedge clk) begin
        if (sums_done) begin
            meas_i <= result0;
            meas_q <= result1;
        end else if (second_pending) begin
            meas_i <= second_i;
            meas_q <= second_q;
        end
    end

endmodule

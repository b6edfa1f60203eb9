module ekf_engine #(
    parameter ENGINE_MULTIPLIERS = 4
) (
    input         clk,
    input         rst_n,
    input         scan_en,

    input         meas_valid,
    input  [3:0]  meas_mode,
    input  [23:0] meas_i,
    input  [23:0] meas_q,
    input  [1:0]  meas_bank,
    input         meas_last,

    output        noise_en,
    output [8:0]  noise_addr,
    input  [31:0] noise_rdata,
    output        state_rd_en,
    output [8:0]  state_rd_addr,
    input  [31:0] state_rdata,
    output        state_wr_en,
    output [8:0]  state_wr_addr,
    output [31:0] state_wr_data,

    input  [11:0] seed_clear,
    output [11:0] seeded,
    output [11:0] modes_held,
    output        bank_release,
    output [1:0]  bank_release_id,
    output        frame_done,

    output        est_in_valid,
    output [3:0]  est_in_mode,
    output [23:0] est_in_xi,
    output [23:0] est_in_xq,
    output [23:0] est_in_omega,
    output [23:0] est_in_gamma,
    output        est_in_last
);

`include "engine_program.vh"

    localparam LANES = ENGINE_MULTIPLIERS;
    localparam QUEUE_BITS = 55;
    localparam PLACE_COUNT = PLACES + CONSTANTS;
    localparam SLOT_TABLE_BITS = PLACE_BITS * TABLE_SLOTS;

    // interval counter
    reg  [4:0] slot;
    wire       boundary = slot == INTERVAL - 1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slot <= 5'd0;
        else if (boundary)
            slot <= 5'd0;
        else
            slot <= slot + 5'd1;
    end

    // measurement queue
    wire [4*QUEUE_BITS-1:0] queue_entries;
    reg  [1:0]              queue_read;
    reg  [1:0]              queue_write;
    reg  [2:0]              queue_count;

    wire                  queue_pop = boundary & (queue_count != 3'd0);
    wire [QUEUE_BITS-1:0] queue_head = queue_entries[QUEUE_BITS*queue_read +: QUEUE_BITS];
    wire [23:0]           queue_i = queue_head[23:0];
    wire [23:0]           queue_q = queue_head[47:24];
    wire [3:0]            queue_mode = queue_head[51:48];
    wire [1:0]            queue_bank = queue_head[53:52];
    wire                  queue_last = queue_head[54];

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : queue
            wire                  entry_clk;
            reg  [QUEUE_BITS-1:0] entry;

            clock_gate u_gate (
                .clk     (clk),
                .en      (meas_valid & (queue_write == e)),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {meas_last, meas_bank, meas_mode, meas_q, meas_i};
            end

            assign queue_entries[QUEUE_BITS*e +: QUEUE_BITS] = entry;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read <= 2'd0;
            queue_write <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (meas_valid)
                queue_write <= queue_write + 2'd1;
            if (queue_pop)
                queue_read <= queue_read + 2'd1;
            queue_count <= queue_count + {2'd0, meas_valid} - {2'd0, queue_pop};
        end
    end

    // seeded flags and modes held
    reg  [11:0] seeded_q;
    reg  [11:0] held_q;
    reg  [11:0] clear_pending;

    // mode contexts, one per stage of the program; an empty queue shifts in zeros
    // because its head entry is unwritten after reset
    reg [STAGES-1:0]   stage_valid;
    reg [STAGES-1:0]   stage_last;
    reg [STAGES-1:0]   stage_seeded;
    reg [4*STAGES-1:0] stage_mode;
    reg [2*STAGES-1:0] stage_bank;
    reg [8:0]          noise_base;

    wire [8:0] bank_144 = {queue_bank, 7'd0} + {3'd0, queue_bank, 4'd0};
    wire       start_seeded = seeded_q[queue_mode] & ~seed_clear[queue_mode];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= {STAGES{1'b0}};
            stage_last <= {STAGES{1'b0}};
            stage_seeded <= {STAGES{1'b0}};
            stage_mode <= {4*STAGES{1'b0}};
            stage_bank <= {2*STAGES{1'b0}};
            noise_base <= 9'd0;
        end else if (boundary) begin
            stage_valid <= {stage_valid[STAGES-2:0], queue_pop};
            stage_last <= {stage_last[STAGES-2:0], queue_pop & queue_last};
            stage_seeded <= {stage_seeded[STAGES-2:0], queue_pop & start_seeded};
            stage_mode <= {stage_mode[4*STAGES-5:0], queue_pop ? queue_mode : 4'd0};
            stage_bank <= {stage_bank[2*STAGES-3:0], queue_pop ? queue_bank : 2'd0};
            if (queue_pop)
                noise_base <= bank_144 + {1'b0, queue_mode, 4'd0} - {3'd0, queue_mode, 2'd0};
        end
    end

    // slot decode for the operand selects
    wire [TABLE_SLOTS-1:0] slot_hit = {{(TABLE_SLOTS - 1){1'b0}}, 1'b1} << slot;

    // the value chains move only at interval boundaries
    wire chain_clk;

    clock_gate u_chain_gate (
        .clk     (clk),
        .en      (boundary),
        .test_en (scan_en),
        .gclk    (chain_clk)
    );

    // every place of every value chain, then the constants
    wire [24*PLACE_COUNT-1:0] place_value;
    wire [24*LANES-1:0]       lane_result;
    wire [23:0]               func_cosine;
    wire [23:0]               func_sine;
    wire [23:0]               func_mantissa;
    wire [4:0]                func_exponent;
    wire [23:0]               state_value = state_rdata[23:0];
    wire [23:0]               noise_value = noise_rdata[23:0];

    function integer first_place;
        input integer count;
        integer n;
        begin
            first_place = 0;
            for (n = 0; n < count; n = n + 1)
                first_place = first_place + VALUE_LENGTH[4*n +: 4];
        end
    endfunction

    genvar v;
    genvar k;
    generate
        for (v = 0; v < VALUES; v = v + 1) begin : value
            localparam WIDTH = VALUE_WIDTH[5*v +: 5];
            localparam LENGTH = VALUE_LENGTH[4*v +: 4];
            localparam LOAD_SLOT = VALUE_LOAD_SLOT[5*v +: 5];
            localparam SOURCE = VALUE_SOURCE[4*v +: 4];
            localparam LOAD_STAGE = VALUE_LOAD_STAGE[3*v +: 3];
            localparam FIRST = first_place(v);

            // what loads the first place
            wire [23:0] load_value;

            if (SOURCE < SOURCE_LANE + LANES) begin : from_lane
                assign load_value = lane_result[24*(SOURCE-SOURCE_LANE) +: 24];
            end else if (SOURCE == SOURCE_COSINE) begin : from_cosine
                assign load_value = func_cosine;
            end else if (SOURCE == SOURCE_SINE) begin : from_sine
                assign load_value = func_sine;
            end else if (SOURCE == SOURCE_MANTISSA) begin : from_mantissa
                assign load_value = func_mantissa;
            end else if (SOURCE == SOURCE_EXPONENT) begin : from_exponent
                assign load_value = {19'd0, func_exponent};
            end else if (SOURCE == SOURCE_NOISE) begin : from_noise
                assign load_value = noise_value;
            end else if (SOURCE == SOURCE_STATE) begin : from_state
                assign load_value = stage_seeded[LOAD_STAGE] ? state_value : 24'd0;
            end else if (SOURCE == SOURCE_STATE_OR_NOISE) begin : from_state_or_noise
                assign load_value = stage_seeded[LOAD_STAGE] ? state_value : noise_value;
            end else if (SOURCE == SOURCE_MEASUREMENT_I) begin : from_queue_i
                assign load_value = queue_i;
            end else begin : from_queue_q
                assign load_value = queue_q;
            end

            wire [WIDTH*LENGTH-1:0] chain;

            for (k = 0; k < LENGTH; k = k + 1) begin : place
                reg [WIDTH-1:0] q;

                if (k == 0) begin : load
                    wire load_clk;

                    // one gate a value, beside its own flops: a gate shared by
                    // the values of one slot spread its tree over the engine
                    clock_gate u_gate (
                        .clk     (clk),
                        .en      (slot == LOAD_SLOT),
                        .test_en (scan_en),
                        .gclk    (load_clk)
                    );

                    always @(posedge load_clk) begin
                        q <= load_value[WIDTH-1:0];
                    end
                end else begin : shift
                    always @(posedge chain_clk) begin
                        q <= chain[WIDTH*(k-1) +: WIDTH];
                    end
                end

                assign chain[WIDTH*k +: WIDTH] = q;

                if (WIDTH == 24) begin : word
                    assign place_value[24*(FIRST+k) +: 24] = q;
                end else begin : narrow
                    assign place_value[24*(FIRST+k) +: 24] = {{(24 - WIDTH){1'b0}}, q};
                end
            end
        end

        for (v = 0; v < CONSTANTS; v = v + 1) begin : constant
            assign place_value[24*(PLACES+v) +: 24] = CONSTANT_VALUE[24*v +: 24];
        end
    endgenerate

    // lanes, with their operands selected by slot
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            localparam TABLE_BASE = SLOT_TABLE_BITS * l;

            wire [23:0] a;
            wire [23:0] b;
            wire [23:0] addend;
            wire [23:0] exponent;
            wire [5:0]  shift = LANE_SHIFT[6*(TABLE_SLOTS*l + slot) +: 6];
            wire [4:0]  control = LANE_CONTROL[5*(TABLE_SLOTS*l + slot) +: 5];

            engine_select #(
                .SLOTS      (TABLE_SLOTS),
                .PLACES     (PLACE_COUNT),
                .PLACE_BITS (PLACE_BITS),
                .SOURCE     (LANE_A_SOURCE[TABLE_BASE +: SLOT_TABLE_BITS])
            ) u_select_a (
                .slot_hit (slot_hit),
                .places   (place_value),
                .value    (a)
            );

            engine_select #(
                .SLOTS      (TABLE_SLOTS),
                .PLACES     (PLACE_COUNT),
                .PLACE_BITS (PLACE_BITS),
                .SOURCE     (LANE_B_SOURCE[TABLE_BASE +: SLOT_TABLE_BITS])
            ) u_select_b (
                .slot_hit (slot_hit),
                .places   (place_value),
                .value    (b)
            );

            engine_select #(
                .SLOTS      (TABLE_SLOTS),
                .PLACES     (PLACE_COUNT),
                .PLACE_BITS (PLACE_BITS),
                .SOURCE     (LANE_ADDEND_SOURCE[TABLE_BASE +: SLOT_TABLE_BITS])
            ) u_select_addend (
                .slot_hit (slot_hit),
                .places   (place_value),
                .value    (addend)
            );

            engine_select #(
                .SLOTS      (TABLE_SLOTS),
                .PLACES     (PLACE_COUNT),
                .PLACE_BITS (PLACE_BITS),
                .SOURCE     (LANE_EXPONENT_SOURCE[TABLE_BASE +: SLOT_TABLE_BITS])
            ) u_select_exponent (
                .slot_hit (slot_hit),
                .places   (place_value),
                .value    (exponent)
            );

            engine_lane #(
                .ACCUMULATOR_BITS (ACCUMULATOR_BITS)
            ) u_lane (
                .clk      (clk),
                .scan_en  (scan_en),
                .a        (a),
                .b        (b),
                .addend   (addend),
                .exponent (exponent[4:0]),
                .shift    (shift),
                .control  (control),
                .result   (lane_result[24*l +: 24])
            );
        end
    endgenerate

    // function unit
    wire        func_sincos = FUNC_SINCOS[slot];
    wire        func_reciprocal = FUNC_RECIPROCAL[slot];
    wire [23:0] func_operand;

    engine_select #(
        .SLOTS      (TABLE_SLOTS),
        .PLACES     (PLACE_COUNT),
        .PLACE_BITS (PLACE_BITS),
        .SOURCE     (FUNC_SOURCE)
    ) u_select_func (
        .slot_hit (slot_hit),
        .places   (place_value),
        .value    (func_operand)
    );

    func_unit u_func (
        .clk              (clk),
        .scan_en          (scan_en),
        .sincos_start     (func_sincos),
        .reciprocal_start (func_reciprocal),
        .operand          (func_operand),
        .cosine           (func_cosine),
        .sine             (func_sine),
        .mantissa         (func_mantissa),
        .exponent         (func_exponent)
    );

    // memory port use by slot
    wire        state_read = STATE_READ[slot];
    wire [3:0]  state_read_word = STATE_READ_WORD[4*slot +: 4];
    wire        noise_read = NOISE_READ[slot];
    wire [3:0]  noise_read_word = NOISE_READ_WORD[4*slot +: 4];
    wire        state_write = STATE_WRITE[slot];
    wire [3:0]  state_write_word = STATE_WRITE_WORD[4*slot +: 4];
    wire [2:0]  state_write_stage = STATE_WRITE_STAGE[3*slot +: 3];
    wire [23:0] state_write_value;

    engine_select #(
        .SLOTS      (TABLE_SLOTS),
        .PLACES     (PLACE_COUNT),
        .PLACE_BITS (PLACE_BITS),
        .SOURCE     (STATE_WRITE_SOURCE)
    ) u_select_write (
        .slot_hit (slot_hit),
        .places   (place_value),
        .value    (state_write_value)
    );

    // memory requests; every read falls in the first stage
    wire [3:0] write_mode = stage_mode[4*state_write_stage +: 4];

    assign state_rd_en = state_read & stage_valid[0];
    assign state_rd_addr = {1'b0, stage_mode[3:0], state_read_word};
    assign noise_en = noise_read & stage_valid[0];
    assign noise_addr = noise_base + {5'd0, noise_read_word};
    assign state_wr_en = state_write & stage_valid[state_write_stage];
    assign state_wr_addr = {1'b0, write_mode, state_write_word};
    assign state_wr_data = {{8{state_write_value[23]}}, state_write_value};

    // estimate
    assign est_in_valid = (slot == ESTIMATE_SLOT) & stage_valid[ESTIMATE_STAGE];
    assign est_in_mode = stage_mode[4*ESTIMATE_STAGE +: 4];
    assign est_in_last = stage_last[ESTIMATE_STAGE];
    assign est_in_xi = place_value[24*ESTIMATE_SOURCE[0 +: PLACE_BITS] +: 24];
    assign est_in_xq = place_value[24*ESTIMATE_SOURCE[PLACE_BITS +: PLACE_BITS] +: 24];
    assign est_in_omega = place_value[24*ESTIMATE_SOURCE[2*PLACE_BITS +: PLACE_BITS] +: 24];
    assign est_in_gamma = place_value[24*ESTIMATE_SOURCE[3*PLACE_BITS +: PLACE_BITS] +: 24];

    // mode start, end of write-back and last noise read of a frame
    wire       write_done = (slot == WRITE_LAST_SLOT) & stage_valid[WRITE_LAST_STAGE];
    wire [3:0] done_mode = stage_mode[4*WRITE_LAST_STAGE +: 4];
    wire       noise_done = (slot == NOISE_LAST_SLOT) & stage_valid[NOISE_LAST_STAGE] & stage_last[NOISE_LAST_STAGE];

    wire [11:0] done_select = write_done ? (12'd1 << done_mode) : 12'd0;
    wire [11:0] start_select = queue_pop ? (12'd1 << queue_mode) : 12'd0;

    integer m;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seeded_q <= 12'd0;
            held_q <= 12'd0;
            clear_pending <= 12'd0;
        end else begin
            for (m = 0; m < 12; m = m + 1) begin
                if (done_select[m]) begin
                    seeded_q[m] <= ~(clear_pending[m] | seed_clear[m]);
                    clear_pending[m] <= 1'b0;
                    held_q[m] <= 1'b0;
                end else if (seed_clear[m]) begin
                    if (held_q[m])
                        clear_pending[m] <= 1'b1;
                    else
                        seeded_q[m] <= 1'b0;
                end
                if (start_select[m])
                    held_q[m] <= 1'b1;
            end
        end
    end

    reg       frame_done_q;
    reg       bank_release_q;
    reg [1:0] bank_release_id_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_done_q <= 1'b0;
            bank_release_q <= 1'b0;
            bank_release_id_q <= 2'd0;
        end else begin
            frame_done_q <= write_done & stage_last[WRITE_LAST_STAGE];
            bank_release_q <= noise_done;
            if (noise_done)
                bank_release_id_q <= stage_bank[2*NOISE_LAST_STAGE +: 2];
        end
    end

    assign seeded = seeded_q;
    assign modes_held = held_q;
    assign frame_done = frame_done_q;
    assign bank_release = bank_release_q;
    assign bank_release_id = bank_release_id_q;

endmodule

module engine_tb;

    parameter ENGINE_MULTIPLIERS = 4;
    parameter CYCLES = 20000;

    reg clk = 1'b0;

    always #5 clk = ~clk;

    // stimulus: {rst_n, seed_clear, meas_valid, meas_last, meas_bank, meas_mode, meas_q, meas_i}
    reg [68:0] stimulus [0:CYCLES-1];
    reg [31:0] state_mem [0:511];
    reg [31:0] noise_mem [0:511];

    reg         rst_n = 1'b0;
    reg [11:0]  seed_clear = 12'd0;
    reg         meas_valid = 1'b0;
    reg         meas_last = 1'b0;
    reg [1:0]   meas_bank = 2'd0;
    reg [3:0]   meas_mode = 4'd0;
    reg [23:0]  meas_q = 24'd0;
    reg [23:0]  meas_i = 24'd0;

    wire        noise_en;
    wire [8:0]  noise_addr;
    reg  [31:0] noise_rdata = 32'd0;
    wire        state_rd_en;
    wire [8:0]  state_rd_addr;
    reg  [31:0] state_rdata = 32'd0;
    wire        state_wr_en;
    wire [8:0]  state_wr_addr;
    wire [31:0] state_wr_data;
    wire [11:0] seeded;
    wire [11:0] modes_held;
    wire        bank_release;
    wire [1:0]  bank_release_id;
    wire        frame_done;
    wire        est_in_valid;
    wire [3:0]  est_in_mode;
    wire [23:0] est_in_xi;
    wire [23:0] est_in_xq;
    wire [23:0] est_in_omega;
    wire [23:0] est_in_gamma;
    wire        est_in_last;

    ekf_engine #(
        .ENGINE_MULTIPLIERS (ENGINE_MULTIPLIERS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .meas_valid      (meas_valid),
        .meas_mode       (meas_mode),
        .meas_i          (meas_i),
        .meas_q          (meas_q),
        .meas_bank       (meas_bank),
        .meas_last       (meas_last),
        .noise_en        (noise_en),
        .noise_addr      (noise_addr),
        .noise_rdata     (noise_rdata),
        .state_rd_en     (state_rd_en),
        .state_rd_addr   (state_rd_addr),
        .state_rdata     (state_rdata),
        .state_wr_en     (state_wr_en),
        .state_wr_addr   (state_wr_addr),
        .state_wr_data   (state_wr_data),
        .seed_clear      (seed_clear),
        .seeded          (seeded),
        .modes_held      (modes_held),
        .bank_release    (bank_release),
        .bank_release_id (bank_release_id),
        .frame_done      (frame_done),
        .est_in_valid    (est_in_valid),
        .est_in_mode     (est_in_mode),
        .est_in_xi       (est_in_xi),
        .est_in_xq       (est_in_xq),
        .est_in_omega    (est_in_omega),
        .est_in_gamma    (est_in_gamma),
        .est_in_last     (est_in_last)
    );

    // memories with the wrappers' timing: read data three cycles after the request,
    // a write in the array two cycles after it
    reg        state_read_1;
    reg        state_read_2;
    reg [8:0]  state_addr_1;
    reg [8:0]  state_addr_2;
    reg        noise_read_1;
    reg        noise_read_2;
    reg [8:0]  noise_addr_1;
    reg [8:0]  noise_addr_2;
    reg        write_1 = 1'b0;
    reg [8:0]  write_addr_1;
    reg [31:0] write_data_1;

    always @(posedge clk) begin
        state_read_1 <= state_rd_en;
        state_addr_1 <= state_rd_addr;
        state_read_2 <= state_read_1;
        state_addr_2 <= state_addr_1;
        if (state_read_2)
            state_rdata <= state_mem[state_addr_2];
        noise_read_1 <= noise_en;
        noise_addr_1 <= noise_addr;
        noise_read_2 <= noise_read_1;
        noise_addr_2 <= noise_addr_1;
        if (noise_read_2)
            noise_rdata <= noise_mem[noise_addr_2];
        write_1 <= state_wr_en;
        write_addr_1 <= state_wr_addr;
        write_data_1 <= state_wr_data;
        if (write_1)
            state_mem[write_addr_1] <= write_data_1;
    end

    integer cycle = 0;
    integer log;
    reg [11:0] held_seen = 12'd0;
    reg [11:0] seeded_seen = 12'd0;

    initial begin
        $readmemh("stimulus.hex", stimulus);
        $readmemh("state.hex", state_mem);
        $readmemh("noise.hex", noise_mem);
        log = $fopen("engine.log", "w");
        {rst_n, seed_clear, meas_valid, meas_last, meas_bank, meas_mode, meas_q, meas_i} = stimulus[0];
    end

    // inputs of cycle c are applied just after the edge that starts it
    always @(posedge clk) begin
        #1;
        cycle = cycle + 1;
        if (cycle == CYCLES) begin
            $fclose(log);
            $finish;
        end
        {rst_n, seed_clear, meas_valid, meas_last, meas_bank, meas_mode, meas_q, meas_i} = stimulus[cycle];
    end

    // outputs of cycle c are logged in its middle
    always @(negedge clk) begin
        if (state_rd_en)
            $fwrite(log, "R %0d %0d\n", cycle, state_rd_addr);
        if (noise_en)
            $fwrite(log, "N %0d %0d\n", cycle, noise_addr);
        if (state_wr_en)
            $fwrite(log, "W %0d %0d %0h\n", cycle, state_wr_addr, state_wr_data);
        if (est_in_valid)
            $fwrite(log, "E %0d %0d %0d %0h %0h %0h %0h\n", cycle, est_in_mode, est_in_last,
                    est_in_xi, est_in_xq, est_in_omega, est_in_gamma);
        if (bank_release)
            $fwrite(log, "B %0d %0d\n", cycle, bank_release_id);
        if (frame_done)
            $fwrite(log, "F %0d\n", cycle);
        if (modes_held != held_seen)
            $fwrite(log, "H %0d %0h\n", cycle, modes_held);
        if (seeded != seeded_seen)
            $fwrite(log, "S %0d %0h\n", cycle, seeded);
        if (rst_n && ^{state_rd_en, state_rd_addr, noise_en, noise_addr, state_wr_en, state_wr_addr,
                       est_in_valid, est_in_mode, est_in_last, modes_held, seeded, bank_release,
                       bank_release_id, frame_done} === 1'bx)
            $fwrite(log, "X %0d\n", cycle);
        held_seen = modes_held;
        seeded_seen = seeded;
    end

endmodule

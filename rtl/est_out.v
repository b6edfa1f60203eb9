module est_out (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             est_in_valid,
    input      [3:0]  est_in_mode,
    input      [23:0] est_in_xi,
    input      [23:0] est_in_xq,
    input      [23:0] est_in_omega,
    input      [23:0] est_in_gamma,

    output reg        est_valid,
    input             est_ready,
    output reg        est_last,
    output reg [63:0] est_data,

    output reg        est_drop,
    output reg        est_frame_done
);

    // field scaling, set by the engine's omega and gamma formats
    localparam signed [18:0] FREQUENCY_SCALE = 19'sd166886;
    localparam               FREQUENCY_SHIFT = 25;
    localparam               GROWTH_SHIFT = 10;
    localparam        [15:0] GAIN_INVERSE = 16'd39797;
    localparam               GAIN_SHIFT = 27;

    // input hold while the CORDIC runs
    reg signed [23:0] omega_q;
    reg signed [23:0] gamma_q;
    reg        [3:0]  mode_q;

    always @(posedge clk) begin
        if (est_in_valid) begin
            omega_q <= est_in_omega;
            gamma_q <= est_in_gamma;
            mode_q <= est_in_mode;
        end
    end

    wire        cordic_done;
    wire [27:0] magnitude;
    wire [21:0] angle;

    est_cordic u_cordic (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (est_in_valid),
        .x_in      (est_in_xi),
        .y_in      (est_in_xq),
        .done      (cordic_done),
        .magnitude (magnitude),
        .angle     (angle)
    );

    // scaling products
    reg               scaled_valid;
    reg        [3:0]  scaled_mode;
    reg        [43:0] amplitude_product;
    reg signed [42:0] frequency_product;
    reg signed [23:0] growth_q;
    reg        [15:0] phase_q;

    wire [21:0] phase_rounded = angle + 22'd32;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= cordic_done;
        end
    end

    always @(posedge clk) begin
        if (cordic_done) begin
            scaled_mode <= mode_q;
            amplitude_product <= magnitude * GAIN_INVERSE;
            frequency_product <= omega_q * FREQUENCY_SCALE;
            growth_q <= gamma_q;
            phase_q <= phase_rounded[21:6];
        end
    end

    // rounding and saturation
    wire        [43:0] amplitude_sum = amplitude_product + (44'd1 << (GAIN_SHIFT - 1));
    wire        [16:0] amplitude_wide = amplitude_sum[GAIN_SHIFT+16:GAIN_SHIFT];
    wire        [15:0] amplitude = amplitude_wide[16] ? 16'hFFFF : amplitude_wide[15:0];

    wire signed [42:0] frequency_sum = frequency_product + (43'sd1 <<< (FREQUENCY_SHIFT - 1));
    wire signed [42-FREQUENCY_SHIFT:0] frequency_wide = frequency_sum[42:FREQUENCY_SHIFT];
    wire        [15:0] frequency = saturate(frequency_wide);

    wire signed [24:0] growth_sum = growth_q + (25'sd1 <<< (GROWTH_SHIFT - 1));
    wire signed [24-GROWTH_SHIFT:0] growth_wide = growth_sum[24:GROWTH_SHIFT];
    wire        [15:0] growth = saturate(growth_wide);

    function [15:0] saturate;
        input signed [22:0] value;
        begin
            if (value > 23'sd32767) begin
                saturate = 16'h7FFF;
            end else if (value < -23'sd32768) begin
                saturate = 16'h8000;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    reg        formatted_valid;
    reg [3:0]  formatted_mode;
    reg [63:0] formatted_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            formatted_valid <= 1'b0;
        end else begin
            formatted_valid <= scaled_valid;
        end
    end

    always @(posedge clk) begin
        if (scaled_valid) begin
            formatted_mode <= scaled_mode;
            formatted_word <= {growth, frequency, phase_q, amplitude};
        end
    end

    // frame on offer
    reg  [3:0] written;
    reg  [3:0] sent;
    reg        dropping;

    wire offer_complete = (sent == 4'd12) & ~est_valid;
    wire first_mode = formatted_valid & (formatted_mode == 4'd0);
    wire accept_frame = first_mode & offer_complete;
    wire drop_frame = first_mode & ~offer_complete;
    wire store = accept_frame | (formatted_valid & ~first_mode & ~dropping);
    wire load = (~est_valid | est_ready) & (sent < written);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 4'd12;
            sent <= 4'd12;
            dropping <= 1'b0;
            est_drop <= 1'b0;
            est_frame_done <= 1'b0;
        end else begin
            est_drop <= drop_frame;
            est_frame_done <= est_valid & est_ready & est_last;
            if (first_mode) begin
                dropping <= ~offer_complete;
            end
            if (store) begin
                written <= formatted_mode + 4'd1;
            end
            if (accept_frame) begin
                sent <= 4'd0;
            end else if (load) begin
                sent <= sent + 4'd1;
            end
        end
    end

    // frame buffer, one clock gate a mode
    wire [767:0] entries;

    genvar m;
    generate
        for (m = 0; m < 12; m = m + 1) begin : g_entry
            wire entry_clk;
            reg [63:0] entry;

            clock_gate u_gate (
                .clk     (clk),
                .en      (store & (formatted_mode == m)),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= formatted_word;
            end

            assign entries[64*m+63:64*m] = entry;
        end
    endgenerate

    // output register
    wire        out_clk;
    wire [63:0] next_word = entries[64*sent+:64];

    clock_gate u_out_gate (
        .clk     (clk),
        .en      (load),
        .test_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            est_data <= 64'd0;
            est_last <= 1'b0;
        end else begin
            est_data <= next_word;
            est_last <= (sent == 4'd11);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_valid <= 1'b0;
        end else if (load) begin
            est_valid <= 1'b1;
        end else if (est_ready) begin
            est_valid <= 1'b0;
        end
    end

endmodule

module func_unit (
    input         clk,
    input         scan_en,
    input         sincos_start,
    input         reciprocal_start,
    input  [23:0] operand,
    output [23:0] cosine,
    output [23:0] sine,
    output [23:0] mantissa,
    output [4:0]  exponent
);

`include "func_unit_tables.vh"

    localparam W = 29;
    localparam CORDIC_STEPS = 12;
    localparam DIVIDE_STEPS = 8;

    // sine and cosine: two CORDIC iterations a cycle on the angle within the quadrant
    reg [CORDIC_STEPS-1:0] cordic_step;
    reg [W-1:0]            x_q;
    reg [W-1:0]            y_q;
    reg [W-1:0]            z_q;
    reg [1:0]              quadrant_q;

    always @(posedge clk) begin
        cordic_step <= {cordic_step[CORDIC_STEPS-2:0], sincos_start};
    end

    wire signed [W-1:0] x0 = x_q;
    wire signed [W-1:0] y0 = y_q;
    wire signed [W-1:0] z0 = z_q;
    reg  signed [W-1:0] x1;
    reg  signed [W-1:0] y1;
    reg  signed [W-1:0] z1;
    reg  signed [W-1:0] x2;
    reg  signed [W-1:0] y2;
    reg  signed [W-1:0] z2;
    reg         [W-1:0] x0_shifted;
    reg         [W-1:0] y0_shifted;
    reg         [W-1:0] x1_shifted;
    reg         [W-1:0] y1_shifted;
    reg         [W-1:0] atan_even;
    reg         [W-1:0] atan_odd;
    reg  signed [W-1:0] x_term;
    reg  signed [W-1:0] y_term;
    integer             k;

    // The step register is one-hot while a request runs, so each shift and
    // arctangent is an and-or over the steps rather than a shifter. The shifts
    // go through signed temporaries because an unsigned and-or around them would
    // make them logical.
    always @(*) begin
        x0_shifted = {W{1'b0}};
        y0_shifted = {W{1'b0}};
        atan_even = {W{1'b0}};
        atan_odd = {W{1'b0}};
        for (k = 0; k < CORDIC_STEPS; k = k + 1) begin
            x_term = x0 >>> (2 * k);
            y_term = y0 >>> (2 * k);
            x0_shifted = x0_shifted | ({W{cordic_step[k]}} & x_term);
            y0_shifted = y0_shifted | ({W{cordic_step[k]}} & y_term);
            atan_even = atan_even | ({W{cordic_step[k]}} & CORDIC_ATAN[2*k*W +: W]);
            atan_odd = atan_odd | ({W{cordic_step[k]}} & CORDIC_ATAN[(2*k+1)*W +: W]);
        end

        x1 = z0[W-1] ? x0 + y0_shifted : x0 - y0_shifted;
        y1 = z0[W-1] ? y0 - x0_shifted : y0 + x0_shifted;
        z1 = z0[W-1] ? z0 + atan_even : z0 - atan_even;

        x1_shifted = {W{1'b0}};
        y1_shifted = {W{1'b0}};
        for (k = 0; k < CORDIC_STEPS; k = k + 1) begin
            x_term = x1 >>> (2 * k + 1);
            y_term = y1 >>> (2 * k + 1);
            x1_shifted = x1_shifted | ({W{cordic_step[k]}} & x_term);
            y1_shifted = y1_shifted | ({W{cordic_step[k]}} & y_term);
        end

        x2 = z1[W-1] ? x1 + y1_shifted : x1 - y1_shifted;
        y2 = z1[W-1] ? y1 - x1_shifted : y1 + x1_shifted;
        z2 = z1[W-1] ? z1 + atan_odd : z1 - atan_odd;
    end

    wire cordic_clk;

    clock_gate u_cordic_gate (
        .clk     (clk),
        .en      (sincos_start | (|cordic_step)),
        .test_en (scan_en),
        .gclk    (cordic_clk)
    );

    always @(posedge cordic_clk) begin
        if (sincos_start) begin
            x_q <= CORDIC_START;
            y_q <= {W{1'b0}};
            z_q <= {3'b000, operand[19:0], 6'b000000};
            quadrant_q <= operand[21:20];
        end else begin
            x_q <= x2;
            y_q <= y2;
            z_q <= z2;
        end
    end

    // round to Q22 and unfold the quadrant
    wire [W-1:0] x_rounded = x_q + 29'd8;
    wire [W-1:0] y_rounded = y_q + 29'd8;
    wire [23:0]  cosine_first = x_rounded[27:4];
    wire [23:0]  sine_first = y_rounded[27:4];
    reg  [23:0]  cosine_out;
    reg  [23:0]  sine_out;

    always @(*) begin
        case (quadrant_q)
            2'd1: begin
                cosine_out = 24'd0 - sine_first;
                sine_out = cosine_first;
            end
            2'd2: begin
                cosine_out = 24'd0 - cosine_first;
                sine_out = 24'd0 - sine_first;
            end
            2'd3: begin
                cosine_out = sine_first;
                sine_out = 24'd0 - cosine_first;
            end
            default: begin
                cosine_out = cosine_first;
                sine_out = sine_first;
            end
        endcase
    end

    assign cosine = cosine_out;
    assign sine = sine_out;

    // reciprocal: normalize, then three quotient bits a cycle of 2^45 / divisor
    reg [4:0] lead;
    integer   i;

    always @(*) begin
        lead = 5'd0;
        for (i = 0; i < 23; i = i + 1)
            if (operand[i])
                lead = i[4:0];
    end

    wire        positive = ~operand[23] & (|operand[22:0]);
    wire [22:0] normalized = operand[22:0] << (5'd22 - lead);

    reg [22:0] divisor_q;
    reg [4:0]  lead_q;
    reg        positive_q;
    wire       divisor_clk;

    clock_gate u_divisor_gate (
        .clk     (clk),
        .en      (reciprocal_start),
        .test_en (scan_en),
        .gclk    (divisor_clk)
    );

    always @(posedge divisor_clk) begin
        divisor_q <= normalized;
        lead_q <= lead;
        positive_q <= positive;
    end

    // The loop finds one quotient bit more than the mantissa needs and drops
    // it, which gives the same floor as 23 bits of 2^44 / divisor.
    reg [DIVIDE_STEPS-1:0] divide_step;
    reg [24:0]             remainder_q;
    reg [23:0]             quotient_q;
    reg [4:0]              exponent_q;
    reg                    valid_q;

    always @(posedge clk) begin
        divide_step <= {divide_step[DIVIDE_STEPS-2:0], reciprocal_start};
    end

    wire [24:0] p0 = divide_step[0] ? (25'd1 << 22) : remainder_q;
    wire [24:0] d = {2'b00, divisor_q};
    wire        bit0 = p0 >= d;
    wire [24:0] r0 = bit0 ? p0 - d : p0;
    wire [24:0] p1 = {r0[23:0], 1'b0};
    wire        bit1 = p1 >= d;
    wire [24:0] r1 = bit1 ? p1 - d : p1;
    wire [24:0] p2 = {r1[23:0], 1'b0};
    wire        bit2 = p2 >= d;
    wire [24:0] r2 = bit2 ? p2 - d : p2;

    always @(posedge clk) begin
        if (|divide_step) begin
            remainder_q <= {r2[23:0], 1'b0};
            quotient_q <= {quotient_q[20:0], bit0, bit1, bit2};
        end
        if (divide_step[0]) begin
            exponent_q <= lead_q;
            valid_q <= positive_q;
        end
    end

    assign mantissa = valid_q ? {1'b0, quotient_q[23:1]} : 24'd4194304;
    assign exponent = valid_q ? exponent_q : 5'd0;

endmodule

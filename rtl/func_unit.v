module func_unit (
    input         clk,
    input         kind,
    input  [23:0] operand,
    output [23:0] result_a,
    output [23:0] result_b
);

`include "func_unit_tables.vh"

    localparam W = 29;
    localparam STAGES = 12;

    // sine and cosine: two CORDIC iterations a stage on the angle within the quadrant
    wire [W*(STAGES+1)-1:0] cordic_x;
    wire [W*(STAGES+1)-1:0] cordic_y;
    wire [W*(STAGES+1)-1:0] cordic_z;
    wire [2*(STAGES+1)-1:0] cordic_quadrant;

    assign cordic_x[W-1:0] = CORDIC_START;
    assign cordic_y[W-1:0] = {W{1'b0}};
    assign cordic_z[W-1:0] = {3'b000, operand[19:0], 6'b000000};
    assign cordic_quadrant[1:0] = operand[21:20];

    genvar s;
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : cordic_stage
            wire signed [W-1:0] x0 = cordic_x[s*W +: W];
            wire signed [W-1:0] y0 = cordic_y[s*W +: W];
            wire signed [W-1:0] z0 = cordic_z[s*W +: W];
            wire                up0 = ~z0[W-1];
            wire signed [W-1:0] x1 = up0 ? x0 - (y0 >>> (2 * s)) : x0 + (y0 >>> (2 * s));
            wire signed [W-1:0] y1 = up0 ? y0 + (x0 >>> (2 * s)) : y0 - (x0 >>> (2 * s));
            wire signed [W-1:0] z1 = up0 ? z0 - CORDIC_ATAN[2*s*W +: W] : z0 + CORDIC_ATAN[2*s*W +: W];
            wire                up1 = ~z1[W-1];
            wire signed [W-1:0] x2 = up1 ? x1 - (y1 >>> (2 * s + 1)) : x1 + (y1 >>> (2 * s + 1));
            wire signed [W-1:0] y2 = up1 ? y1 + (x1 >>> (2 * s + 1)) : y1 - (x1 >>> (2 * s + 1));
            wire signed [W-1:0] z2 = up1 ? z1 - CORDIC_ATAN[(2*s+1)*W +: W] : z1 + CORDIC_ATAN[(2*s+1)*W +: W];

            reg [W-1:0] x_q;
            reg [W-1:0] y_q;
            reg [W-1:0] z_q;
            reg [1:0]   quadrant_q;

            always @(posedge clk) begin
                x_q <= x2;
                y_q <= y2;
                z_q <= z2;
                quadrant_q <= cordic_quadrant[2*s +: 2];
            end

            assign cordic_x[(s+1)*W +: W] = x_q;
            assign cordic_y[(s+1)*W +: W] = y_q;
            assign cordic_z[(s+1)*W +: W] = z_q;
            assign cordic_quadrant[2*(s+1) +: 2] = quadrant_q;
        end
    endgenerate

    // round to Q22 and unfold the quadrant
    wire [W-1:0] x_rounded = cordic_x[STAGES*W +: W] + 29'd8;
    wire [W-1:0] y_rounded = cordic_y[STAGES*W +: W] + 29'd8;
    wire [23:0]  cosine = x_rounded[27:4];
    wire [23:0]  sine = y_rounded[27:4];
    wire [1:0]   quadrant = cordic_quadrant[2*STAGES +: 2];
    reg  [23:0]  cosine_q;
    reg  [23:0]  sine_q;

    always @(posedge clk) begin
        case (quadrant)
            2'd1: begin
                cosine_q <= 24'd0 - sine;
                sine_q <= cosine;
            end
            2'd2: begin
                cosine_q <= 24'd0 - cosine;
                sine_q <= 24'd0 - sine;
            end
            2'd3: begin
                cosine_q <= sine;
                sine_q <= 24'd0 - cosine;
            end
            default: begin
                cosine_q <= cosine;
                sine_q <= sine;
            end
        endcase
    end

    // reciprocal: normalize, then two quotient bits a stage of 2^44 / divisor
    reg [4:0] lead;
    integer i;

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

    always @(posedge clk) begin
        divisor_q <= normalized;
        lead_q <= lead;
        positive_q <= positive;
    end

    // bit 22 first; the last stage has one bit to find
    wire [25*(STAGES+1)-1:0] remainder;
    wire [24*(STAGES+1)-1:0] quotient;
    wire [23*(STAGES+1)-1:0] divisor;
    wire [5*(STAGES+1)-1:0]  exponent;
    wire [STAGES:0]          valid;

    assign remainder[24:0] = 25'd1 << 22;
    assign quotient[23:0] = 24'd0;
    assign divisor[22:0] = divisor_q;
    assign exponent[4:0] = lead_q;
    assign valid[0] = positive_q;

    generate
        for (s = 0; s < STAGES; s = s + 1) begin : divide_stage
            wire [24:0] p0 = remainder[s*25 +: 25];
            wire [22:0] d = divisor[s*23 +: 23];
            wire        bit0 = p0 >= {2'b00, d};
            wire [24:0] r0 = bit0 ? p0 - {2'b00, d} : p0;
            wire [24:0] p1 = {r0[23:0], 1'b0};
            wire        bit1 = p1 >= {2'b00, d};
            wire [24:0] r1 = bit1 ? p1 - {2'b00, d} : p1;

            reg [24:0] remainder_q;
            reg [23:0] quotient_q;
            reg [22:0] divisor_s;
            reg [4:0]  exponent_s;
            reg        valid_s;

            always @(posedge clk) begin
                if (s == STAGES - 1)
                    quotient_q <= {quotient[s*24 +: 23], bit0};
                else
                    quotient_q <= {quotient[s*24 +: 22], bit0, bit1};
                remainder_q <= {r1[23:0], 1'b0};
                divisor_s <= d;
                exponent_s <= exponent[s*5 +: 5];
                valid_s <= valid[s];
            end

            assign remainder[(s+1)*25 +: 25] = remainder_q;
            assign quotient[(s+1)*24 +: 24] = quotient_q;
            assign divisor[(s+1)*23 +: 23] = divisor_s;
            assign exponent[(s+1)*5 +: 5] = exponent_s;
            assign valid[s+1] = valid_s;
        end
    endgenerate

    wire [23:0] mantissa = valid[STAGES] ? quotient[STAGES*24 +: 24] : 24'd4194304;
    wire [4:0]  exponent_final = valid[STAGES] ? exponent[STAGES*5 +: 5] : 5'd0;

    // kind travels with the request to pick the result
    reg [STAGES:0] kind_pipe;

    always @(posedge clk) begin
        kind_pipe <= {kind_pipe[STAGES-1:0], kind};
    end

    assign result_a = kind_pipe[STAGES] ? mantissa : cosine_q;
    assign result_b = kind_pipe[STAGES] ? {19'd0, exponent_final} : sine_q;

endmodule

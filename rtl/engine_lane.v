module engine_lane #(
    parameter ACCUMULATOR_BITS = 53
) (
    input         clk,
    input         scan_en,
    input  [23:0] a,
    input  [23:0] b,
    input  [23:0] addend,
    input  [4:0]  exponent,
    input  [5:0]  shift,
    input  [4:0]  control,
    output [23:0] result
);

    localparam W = ACCUMULATOR_BITS;

    // control bits
    localparam FIRST = 0;
    localparam NEGATE = 1;
    localparam ADD_ENABLE = 2;
    localparam ADD_NEGATE = 3;
    localparam USE_EXPONENT = 4;

    wire [47:0] product;

    engine_mul u_mul (
        .clk     (clk),
        .a       (a),
        .b       (b),
        .product (product)
    );

    // issue stage
    reg [4:0]  control_issue;
    reg [23:0] addend_issue;
    reg [4:0]  exponent_issue;
    reg [5:0]  shift_issue;

    always @(posedge clk) begin
        control_issue <= control;
        shift_issue <= shift;
    end

    // the added term and the exponent count only where the control word asks
    wire term_clk;

    clock_gate u_term_gate (
        .clk     (clk),
        .en      (control[ADD_ENABLE] | control[USE_EXPONENT]),
        .test_en (scan_en),
        .gclk    (term_clk)
    );

    always @(posedge term_clk) begin
        addend_issue <= addend;
        exponent_issue <= exponent;
    end

    // bias stage: added term and rounding constant at the products' binary point
    wire [5:0]   exponent_term = control_issue[USE_EXPONENT] ? {1'b0, exponent_issue} : 6'd0;
    wire [5:0]   total_shift = shift_issue + exponent_term;
    wire [24:0]  addend_wide = {addend_issue[23], addend_issue};
    wire [24:0]  addend_signed = control_issue[ADD_NEGATE] ? (25'd0 - addend_wide) : addend_wide;
    wire [W-1:0] addend_term = control_issue[ADD_ENABLE] ? {{(W - 25){addend_signed[24]}}, addend_signed} : {W{1'b0}};
    wire [W-1:0] half = (total_shift == 6'd0) ? {W{1'b0}} : ({{(W - 1){1'b0}}, 1'b1} << (total_shift - 6'd1));
    wire [W-1:0] bias = (addend_term << total_shift) + half;

    reg [1:0]   control_bias;
    reg [W-1:0] bias_q;
    reg [5:0]   round_shift;

    always @(posedge clk) begin
        control_bias <= {control_issue[NEGATE], control_issue[FIRST]};
        bias_q <= bias;
        if (control_issue[FIRST])
            round_shift <= total_shift;
    end

    // accumulate, round and saturate
    wire [W-1:0]        product_wide = {{(W - 48){product[47]}}, product};
    reg  [W-1:0]        accumulator;
    wire [W-1:0]        accumulator_in = control_bias[0] ? bias_q : accumulator;
    wire signed [W-1:0] sum = control_bias[1] ? accumulator_in - product_wide : accumulator_in + product_wide;
    wire signed [W-1:0] shifted = sum >>> round_shift;
    wire                overflow = ~(&shifted[W-1:23] | ~(|shifted[W-1:23]));

    always @(posedge clk) begin
        accumulator <= sum;
    end

    assign result = overflow ? {shifted[W-1], {23{~shifted[W-1]}}} : shifted[23:0];

endmodule

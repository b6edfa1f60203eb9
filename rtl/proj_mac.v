module proj_mac (
    input             clk,
    input             first,
    input      [15:0] coefficient,
    input      [15:0] sample,
    output     [23:0] result
);

    reg signed [15:0] coefficient_q;
    reg signed [31:0] product;
    reg signed [37:0] sum;

    wire signed [37:0] product_wide = {{6{product[31]}}, product};

    wire signed [15:0] sample_s = sample;

    // Starting each sum at 2^13 folds the rounding of the final shift into the
    // accumulator, so no adder follows it.
    localparam signed [37:0] ROUND = 38'sd8192;

    always @(posedge clk) begin
        coefficient_q <= coefficient;
        product <= coefficient_q * sample_s;
        if (first) begin
            sum <= ROUND + product_wide;
        end else begin
            sum <= sum + product_wide;
        end
    end

    assign result = sum[37:14];

endmodule

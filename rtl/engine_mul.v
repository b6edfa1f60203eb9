module engine_mul (
    input                    clk,
    input      signed [23:0] a,
    input      signed [23:0] b,
    output reg signed [47:0] product
);

    reg signed [23:0] a_q;
    reg signed [23:0] b_q;

    always @(posedge clk) begin
        a_q <= a;
        b_q <= b;
        product <= a_q * b_q;
    end

endmodule

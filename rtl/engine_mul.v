module engine_mul (
    input                    clk,
    input                    scan_en,
    input                    used,
    input      signed [23:0] a,
    input      signed [23:0] b,
    output reg signed [47:0] product
);

    reg signed [23:0] a_q;
    reg signed [23:0] b_q;
    wire              operand_clk;

    // The operands hold through slots in which the lane is idle. The product
    // and the accumulator then carry stale terms there, which the schedule
    // generator proves that no value chain loads.
    clock_gate u_operand_gate (
        .clk     (clk),
        .en      (used),
        .test_en (scan_en),
        .gclk    (operand_clk)
    );

    always @(posedge operand_clk) begin
        a_q <= a;
        b_q <= b;
    end

    always @(posedge clk) begin
        product <= a_q * b_q;
    end

endmodule

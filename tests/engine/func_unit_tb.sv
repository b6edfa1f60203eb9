module func_unit_tb;

    parameter CYCLES = 40000;
    parameter SINCOS_EVERY = 13;
    parameter RECIPROCAL_EVERY = 8;

    reg clk = 1'b0;

    always #5 clk = ~clk;

    reg  [23:0] operands [0:4095];
    reg         sincos_start = 1'b0;
    reg         reciprocal_start = 1'b0;
    reg  [23:0] operand = 24'd0;
    wire [23:0] cosine;
    wire [23:0] sine;
    wire [23:0] mantissa;
    wire [4:0]  exponent;

    func_unit dut (
        .clk              (clk),
        .scan_en          (1'b0),
        .sincos_start     (sincos_start),
        .reciprocal_start (reciprocal_start),
        .operand          (operand),
        .cosine           (cosine),
        .sine             (sine),
        .mantissa         (mantissa),
        .exponent         (exponent)
    );

    integer cycle = 0;
    integer log;

    initial begin
        $readmemh("operands.hex", operands);
        log = $fopen("func_unit.log", "w");
    end

    // requests of both kinds as close as the unit allows, on one operand stream
    always @(posedge clk) begin
        #1;
        cycle = cycle + 1;
        if (cycle == CYCLES) begin
            $fclose(log);
            $finish;
        end
        sincos_start = (cycle % SINCOS_EVERY) == 0;
        reciprocal_start = (cycle % RECIPROCAL_EVERY) == 3;
        operand = operands[cycle % 4096];
    end

    always @(negedge clk) begin
        $fwrite(log, "%0d %h %h %h %h\n", cycle, cosine, sine, mantissa, exponent);
    end

endmodule

module est_cordic (
    input             clk,
    input             rst_n,
    input             start,
    input      [23:0] x_in,
    input      [23:0] y_in,
    output reg        done,
    output     [27:0] magnitude,
    output     [21:0] angle
);

    localparam [21:0] QUARTER_TURN = 22'h10_0000;

    reg signed [28:0] x;
    reg signed [28:0] y;
    reg        [21:0] z;
    reg        [3:0]  step;
    reg               busy;

    // operands with three guard bits
    wire signed [28:0] x_start = {{2{x_in[23]}}, x_in, 3'd0};
    wire signed [28:0] y_start = {{2{y_in[23]}}, y_in, 3'd0};

    // bring the vector into the right half plane
    reg signed [28:0] x_rotated;
    reg signed [28:0] y_rotated;
    reg        [21:0] z_rotated;

    always @(*) begin
        if (!x_start[28]) begin
            x_rotated = x_start;
            y_rotated = y_start;
            z_rotated = 22'd0;
        end else if (!y_start[28]) begin
            x_rotated = y_start;
            y_rotated = -x_start;
            z_rotated = QUARTER_TURN;
        end else begin
            x_rotated = -y_start;
            y_rotated = x_start;
            z_rotated = -QUARTER_TURN;
        end
    end

    // arctangent of 2^-step in 2^-22 turn
    reg [21:0] arctangent;

    always @(*) begin
        case (step)
            4'd0: arctangent = 22'h08_0000;
            4'd1: arctangent = 22'h04_b901;
            4'd2: arctangent = 22'h02_7ece;
            4'd3: arctangent = 22'h01_4444;
            4'd4: arctangent = 22'h00_a2c3;
            4'd5: arctangent = 22'h00_5176;
            4'd6: arctangent = 22'h00_28be;
            4'd7: arctangent = 22'h00_145f;
            4'd8: arctangent = 22'h00_0a30;
            4'd9: arctangent = 22'h00_0518;
            4'd10: arctangent = 22'h00_028c;
            4'd11: arctangent = 22'h00_0146;
            4'd12: arctangent = 22'h00_00a3;
            4'd13: arctangent = 22'h00_0051;
            4'd14: arctangent = 22'h00_0029;
            default: arctangent = 22'h00_0014;
        endcase
    end

    wire signed [28:0] x_shifted = x >>> step;
    wire signed [28:0] y_shifted = y >>> step;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 4'd0;
            done <= 1'b0;
        end else begin
            done <= busy & (step == 4'd15);
            if (start) begin
                busy <= 1'b1;
                step <= 4'd0;
            end else if (busy) begin
                busy <= (step != 4'd15);
                step <= step + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            x <= x_rotated;
            y <= y_rotated;
            z <= z_rotated;
        end else if (busy) begin
            if (!y[28]) begin
                x <= x + y_shifted;
                y <= y - x_shifted;
                z <= z + arctangent;
            end else begin
                x <= x - y_shifted;
                y <= y + x_shifted;
                z <= z - arctangent;
            end
        end
    end

    assign magnitude = x[27:0];
    assign angle = z;

endmodule

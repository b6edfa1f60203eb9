module sync_2ff #(
    parameter STAGES = 2,
    parameter WIDTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [STAGES*WIDTH-1:0] chain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain <= {(STAGES*WIDTH){1'b0}};
        end else begin
            chain <= {chain[(STAGES-1)*WIDTH-1:0], d};
        end
    end

    assign q = chain[STAGES*WIDTH-1:(STAGES-1)*WIDTH];

endmodule

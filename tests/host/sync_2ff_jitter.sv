`timescale 1ns/1ps

// Stand-in for rtl/sync_2ff.v in the crossing bench. A bit that changes before an edge
// is taken at that edge or, at random, one edge later, as a first stage that resolves
// late would, so that bits changing together may arrive apart.
module sync_2ff #(
    parameter STAGES = 2,
    parameter WIDTH = 1
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    logic [STAGES*WIDTH-1:0] chain;
    logic [WIDTH-1:0]        late;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain <= '0;
            late <= '0;
        end else begin
            logic [WIDTH-1:0] first;
            first = chain[WIDTH-1:0];
            for (int i = 0; i < WIDTH; i++) begin
                if (d[i] != first[i] && !late[i] && $urandom_range(0, 1) == 1) begin
                    late[i] <= 1'b1;
                end else begin
                    first[i] = d[i];
                    late[i] <= 1'b0;
                end
            end
            chain <= {chain[STAGES*WIDTH-1-WIDTH:0], first} ;
        end
    end

    assign q = chain[STAGES*WIDTH-1:(STAGES-1)*WIDTH];

endmodule

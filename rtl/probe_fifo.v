module probe_fifo #(
    parameter DEPTH = 16
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         push,
    input  [31:0] push_data,
    input  [7:0]  push_addr,
    input         push_tail,
    input         pop,
    output [31:0] head_data,
    output [7:0]  head_addr,
    output        head_tail,
    output        empty,
    output        full
);

    reg [4:0] write_index;
    reg [4:0] read_index;
    reg [5:0] count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= 5'd0;
            read_index <= 5'd0;
            count <= 6'd0;
        end else begin
            if (push) begin
                write_index <= (write_index == DEPTH - 1) ? 5'd0 : write_index + 5'd1;
            end
            if (pop) begin
                read_index <= (read_index == DEPTH - 1) ? 5'd0 : read_index + 5'd1;
            end
            count <= count + {5'd0, push} - {5'd0, pop};
        end
    end

    assign empty = (count == 6'd0);
    assign full = (count == DEPTH);

    // entries, one clock gate each
    wire [41*DEPTH-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire entry_clk;
            reg [40:0] entry;

            clock_gate u_gate (
                .clk     (clk),
                .en      (push & (write_index == e)),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= {push_tail, push_addr, push_data};
            end

            assign entries[41*e+40:41*e] = entry;
        end
    endgenerate

    wire [40:0] head = entries[41*read_index+:41];

    assign head_data = head[31:0];
    assign head_addr = head[39:32];
    assign head_tail = head[40];

endmodule

module sky130_fd_sc_hd__sdlclkp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    // The enable is taken at the falling edge, which matches the cell's latch
    // in a zero-delay simulation where enables change only after rising edges.
    reg enable_latch = 1'b0;

    always @(negedge CLK) begin
        enable_latch <= GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);

    sram_macro_model #(.ADDR_BITS(9)) u_model (
        .clk0 (clk0), .csb0 (csb0), .web0 (web0), .addr0 (addr0), .din0 (din0), .dout0 (dout0),
        .clk1 (clk1), .csb1 (csb1), .addr1 (addr1), .dout1 (dout1)
    );

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [7:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [7:0]  addr1,
    output [31:0] dout1
);

    sram_macro_model #(.ADDR_BITS(8)) u_model (
        .clk0 (clk0), .csb0 (csb0), .web0 (web0), .addr0 (addr0), .din0 (din0), .dout0 (dout0),
        .clk1 (clk1), .csb1 (csb1), .addr1 (addr1), .dout1 (dout1)
    );

endmodule

// inputs taken at the rising edge, data out after the falling edge, and a
// poison value in every cycle without a read
module sram_macro_model #(
    parameter ADDR_BITS = 9
) (
    input                  clk0,
    input                  csb0,
    input                  web0,
    input  [ADDR_BITS-1:0] addr0,
    input  [31:0]          din0,
    output reg [31:0]      dout0,
    input                  clk1,
    input                  csb1,
    input  [ADDR_BITS-1:0] addr1,
    output reg [31:0]      dout1
);

    reg [31:0] mem [0:(1<<ADDR_BITS)-1];

    reg                 csb0_q;
    reg                 web0_q;
    reg [ADDR_BITS-1:0] addr0_q;
    reg [31:0]          din0_q;
    reg                 csb1_q;
    reg [ADDR_BITS-1:0] addr1_q;

    always @(posedge clk0) begin
        csb0_q <= csb0;
        web0_q <= web0;
        addr0_q <= addr0;
        din0_q <= din0;
    end

    always @(posedge clk1) begin
        csb1_q <= csb1;
        addr1_q <= addr1;
    end

    always @(negedge clk0) begin
        dout0 <= 32'hDEAD_BEEF;
        if (!csb0_q && !web0_q) begin
            mem[addr0_q] <= din0_q;
        end
        if (!csb0_q && web0_q) begin
            dout0 <= mem[addr0_q];
        end
    end

    always @(negedge clk1) begin
        dout1 <= 32'hDEAD_BEEF;
        if (!csb1_q) begin
            dout1 <= mem[addr1_q];
        end
    end

endmodule

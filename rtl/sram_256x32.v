module sram_256x32 #(
    parameter USE_PORT1 = 0
) (
    input             clk,
    input             scan_mode,
    input             scan_en,
    input             en0,
    input             we0,
    input      [7:0]  addr0,
    input      [31:0] wdata0,
    output     [31:0] rdata0,
    input             en1,
    input      [7:0]  addr1,
    output     [31:0] rdata1
);

    // input stage
    reg        csb0_q;
    reg        web0_q;
    reg [7:0]  addr0_q;
    reg [31:0] din0_q;

    always @(posedge clk) begin
        csb0_q <= ~en0;
        web0_q <= ~(en0 & we0);
        if (en0) begin
            addr0_q <= addr0;
            din0_q <= wdata0;
        end
    end

    // The chip selects pass one OR gate with scan_mode, a static input, so that
    // scan shift through the input flops never reads or writes the array.
    wire csb0 = csb0_q | scan_mode;

    wire [31:0] dout0;
    wire [31:0] dout1;
    wire        csb1;
    wire        clk1;
    wire [7:0]  addr1_pin;

    // Port 0 of a two-port macro is also clocked for every port 1 access. The
    // macro checks a port 1 read against the port 0 inputs that it took at its
    // last port 0 edge, and a stale write of the same word would spoil the read.
    wire port0_active;
    wire clk0;

    clock_gate u_clk0_gate (
        .clk     (clk),
        .en      (port0_active),
        .test_en (scan_en),
        .gclk    (clk0)
    );

    // capture stage
    reg [31:0] rdata0_q;

    always @(posedge clk) begin
        rdata0_q <= dout0;
    end

    assign rdata0 = rdata0_q;

    generate
        if (USE_PORT1) begin : g_port1
            reg        csb1_q;
            reg [7:0]  addr1_q;
            reg [31:0] rdata1_q;

            always @(posedge clk) begin
                csb1_q <= ~en1;
                if (en1) begin
                    addr1_q <= addr1;
                end
            end

            assign csb1 = csb1_q | scan_mode;
            assign port0_active = ~csb0_q | ~csb1_q;

            clock_gate u_clk1_gate (
                .clk     (clk),
                .en      (~csb1_q),
                .test_en (scan_en),
                .gclk    (clk1)
            );

            always @(posedge clk) begin
                rdata1_q <= dout1;
            end

            assign addr1_pin = addr1_q;
            assign rdata1 = rdata1_q;
        end else begin : g_no_port1
            assign csb1 = 1'b1;
            assign port0_active = ~csb0_q;
            assign clk1 = 1'b0;
            assign addr1_pin = 8'd0;
            assign rdata1 = 32'd0;
        end
    endgenerate

    (* keep *)
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk0),
        .csb0   (csb0),
        .web0   (web0_q),
        .wmask0 (4'hF),
        .addr0  (addr0_q),
        .din0   (din0_q),
        .dout0  (dout0),
        .clk1   (clk1),
        .csb1   (csb1),
        .addr1  (addr1_pin),
        .dout1  (dout1)
    );

endmodule

module sky130_fd_sc_hd__sdlclkp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    // the latch is open while CLK is low; enables change only after rising edges here
    reg enable_latch = 1'b0;

    always @(negedge CLK) begin
        enable_latch <= GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module reset_sync (
    input  clk,
    input  rst_n_in,
    input  scan_mode,
    output rst_n_out
);

    reg first_q;
    reg second_q;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_q <= 1'b0;
            second_q <= 1'b0;
        end else begin
            first_q <= 1'b1;
            second_q <= first_q;
        end
    end

    // scan takes the reset straight from the pin so that it is controllable
    assign rst_n_out = scan_mode ? rst_n_in : second_q;

endmodule

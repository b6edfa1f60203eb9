module probe_in #(
    parameter FIFO_DEPTH = 16
) (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             probe_valid,
    output            probe_ready,
    input             probe_last,
    input      [31:0] probe_data,

    input             cfg_enable,
    input      [1:0]  cfg_geom_sel,
    input      [1:0]  cfg_bank_sel,
    output            frame_start,
    output     [1:0]  frame_geom,
    output     [1:0]  frame_bank,
    output            frame_discard,
    output     [1:0]  discard_geom,
    output     [1:0]  discard_bank,
    output            frame_accepted,

    output            frame_ready,
    output     [2:0]  ready_slot,
    output     [1:0]  ready_geom,
    output     [1:0]  ready_bank,
    input             frame_take,
    input             proj_busy,
    input      [8:0]  proj_cycles_left,
    input             slot_free,
    input      [2:0]  free_slot,

    input             proj_ring_en,
    input      [7:0]  proj_ring_addr,
    input             host_ring_wait,
    output            dp_ring_en,
    output            dp_ring_we,
    output     [7:0]  dp_ring_addr,
    output     [31:0] dp_ring_wdata
);

    localparam GUARD_CYCLES = 9'd192;

    reg        active;
    reg [4:0]  beat;
    reg        dropping;
    reg [2:0]  write_slot;
    reg [1:0]  current_geom;
    reg [1:0]  current_bank;
    reg [7:0]  slot_busy;

    reg        pending;
    reg        pending_written;
    reg [2:0]  pending_slot;
    reg [1:0]  pending_geom;
    reg [1:0]  pending_bank;

    wire       fifo_full;

    // acceptance
    wire first_beat = (beat == 5'd0);
    wire final_beat = (beat == 5'd31);
    wire guard_open = ~pending & (~proj_busy | (proj_cycles_left <= GUARD_CYCLES));
    wire beat_open = first_beat ? (cfg_enable & ~slot_busy[write_slot]) : (~final_beat | guard_open);

    assign probe_ready = active & (dropping | (~fifo_full & beat_open));

    wire take = probe_valid & probe_ready;
    wire take_frame_beat = take & ~dropping;
    wire complete = take_frame_beat & final_beat & probe_last;
    wire discard = take_frame_beat & (final_beat ? ~probe_last : probe_last);

    assign frame_start = take_frame_beat & first_beat;
    assign frame_geom = cfg_geom_sel;
    assign frame_bank = cfg_bank_sel;
    assign frame_accepted = complete;
    assign frame_discard = discard;
    assign discard_geom = first_beat ? cfg_geom_sel : current_geom;
    assign discard_bank = first_beat ? cfg_bank_sel : current_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            beat <= 5'd0;
            dropping <= 1'b0;
            write_slot <= 3'd0;
            current_geom <= 2'd0;
            current_bank <= 2'd0;
        end else begin
            active <= 1'b1;
            if (take & dropping & probe_last) begin
                dropping <= 1'b0;
            end
            if (take_frame_beat) begin
                if (first_beat) begin
                    current_geom <= cfg_geom_sel;
                    current_bank <= cfg_bank_sel;
                end
                if (final_beat | probe_last) begin
                    beat <= 5'd0;
                end else begin
                    beat <= beat + 5'd1;
                end
                if (final_beat & ~probe_last) begin
                    dropping <= 1'b1;
                end
                if (complete) begin
                    write_slot <= write_slot + 3'd1;
                end
            end
        end
    end

    // ring slots
    integer s;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= 8'd0;
        end else begin
            for (s = 0; s < 8; s = s + 1) begin
                if (discard & (write_slot == s[2:0])) begin
                    slot_busy[s] <= 1'b0;
                end else if (frame_start & (write_slot == s[2:0])) begin
                    slot_busy[s] <= 1'b1;
                end else if (slot_free & (free_slot == s[2:0])) begin
                    slot_busy[s] <= 1'b0;
                end
            end
        end
    end

    // Ring writes wait in a FIFO for cycles that the projection's reads and a
    // waiting host read leave free, and keep their order with the projection's
    // reads, so a frame is complete in the ring before it is handed over.
    wire        fifo_pop;
    wire [31:0] head_data;
    wire [7:0]  head_addr;
    wire        head_tail;
    wire        fifo_empty;

    probe_fifo #(
        .DEPTH (FIFO_DEPTH)
    ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (take_frame_beat),
        .push_data  (probe_data),
        .push_addr  ({write_slot, beat}),
        .push_tail  (complete),
        .pop        (fifo_pop),
        .head_data  (head_data),
        .head_addr  (head_addr),
        .head_tail  (head_tail),
        .empty      (fifo_empty),
        .full       (fifo_full)
    );

    assign fifo_pop = ~fifo_empty & ~proj_ring_en & ~host_ring_wait;

    assign dp_ring_en = proj_ring_en | fifo_pop;
    assign dp_ring_we = fifo_pop;
    assign dp_ring_addr = proj_ring_en ? proj_ring_addr : head_addr;
    assign dp_ring_wdata = head_data;

    // complete frame waiting for the projection
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_written <= 1'b0;
            pending_slot <= 3'd0;
            pending_geom <= 2'd0;
            pending_bank <= 2'd0;
        end else begin
            if (complete) begin
                pending <= 1'b1;
                pending_written <= 1'b0;
                pending_slot <= write_slot;
                pending_geom <= current_geom;
                pending_bank <= current_bank;
            end else if (frame_take) begin
                pending <= 1'b0;
            end
            if (fifo_pop & head_tail) begin
                pending_written <= 1'b1;
            end
        end
    end

    assign frame_ready = pending & pending_written;
    assign ready_slot = pending_slot;
    assign ready_geom = pending_geom;
    assign ready_bank = pending_bank;

endmodule

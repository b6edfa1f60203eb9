module engine_select #(
    parameter SLOTS = 32,
    parameter PLACES = 1,
    parameter PLACE_BITS = 8,
    parameter WIDTH = 24,
    parameter [PLACE_BITS*SLOTS-1:0] SOURCE = {PLACE_BITS*SLOTS{1'b1}}
) (
    input      [SLOTS-1:0]        slot_hit,
    input      [WIDTH*PLACES-1:0] places,
    output reg [WIDTH-1:0]        value
);

    localparam NO_PLACE = (1 << PLACE_BITS) - 1;

    // the places that the table names, each listed once in slot order, and the
    // slots in which each one is taken
    function [PLACE_BITS*SLOTS-1:0] distinct_places;
        input integer unused;
        integer s;
        integer earlier;
        integer count;
        reg     repeated;
        begin
            distinct_places = {PLACE_BITS*SLOTS{1'b1}};
            count = 0;
            for (s = 0; s < SLOTS; s = s + 1) begin
                repeated = SOURCE[PLACE_BITS*s +: PLACE_BITS] == NO_PLACE;
                for (earlier = 0; earlier < s; earlier = earlier + 1)
                    if (SOURCE[PLACE_BITS*earlier +: PLACE_BITS] == SOURCE[PLACE_BITS*s +: PLACE_BITS])
                        repeated = 1'b1;
                if (!repeated) begin
                    distinct_places[PLACE_BITS*count +: PLACE_BITS] = SOURCE[PLACE_BITS*s +: PLACE_BITS];
                    count = count + 1;
                end
            end
        end
    endfunction

    localparam [PLACE_BITS*SLOTS-1:0] DISTINCT = distinct_places(0);

    function integer distinct_count;
        input integer unused;
        integer s;
        begin
            distinct_count = 0;
            for (s = 0; s < SLOTS; s = s + 1)
                if (DISTINCT[PLACE_BITS*s +: PLACE_BITS] != NO_PLACE)
                    distinct_count = s + 1;
        end
    endfunction

    localparam USED = distinct_count(0);

    function [SLOTS*SLOTS-1:0] hit_masks;
        input integer unused;
        integer n;
        integer s;
        begin
            hit_masks = {SLOTS*SLOTS{1'b0}};
            for (n = 0; n < SLOTS; n = n + 1)
                for (s = 0; s < SLOTS; s = s + 1)
                    if (DISTINCT[PLACE_BITS*n +: PLACE_BITS] != NO_PLACE
                        && SOURCE[PLACE_BITS*s +: PLACE_BITS] == DISTINCT[PLACE_BITS*n +: PLACE_BITS])
                        hit_masks[SLOTS*n + s] = 1'b1;
        end
    endfunction

    localparam [SLOTS*SLOTS-1:0] HITS = hit_masks(0);

    // and-or select over the named places only
    integer n;

    always @(*) begin
        value = {WIDTH{1'b0}};
        for (n = 0; n < USED; n = n + 1)
            if (|(slot_hit & HITS[SLOTS*n +: SLOTS]))
                value = value | places[WIDTH*DISTINCT[PLACE_BITS*n +: PLACE_BITS] +: WIDTH];
    end

endmodule

// Merge entry buffer

module merge_buffer #(
    parameter DEPTH = 2,
    parameter WIDTH = 112,
    parameter PORT_BITS = 0
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      scan_en,
    input  wire                      push,
    input  wire                      incoming_absent,
    input  wire [WIDTH-1:0]          incoming_entry,
    input  wire                      incoming_discarded,
    input  wire [(1<<PORT_BITS)-1:0] discard,
    input  wire                      pop,
    output wire                      head_valid,
    output wire                      head_absent,
    output wire [WIDTH-1:0]          head_entry,
    output wire                      head_discarded,
    output wire                      full
);

    reg [DEPTH-1:0] occupied;
    reg             absent;

    // Slot 0 is the head. While it holds no record it loads the incoming key in
    // every cycle, so an empty buffer presents its source's key one cycle later.
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : slot
            reg  [WIDTH-1:0] value;
            reg              discarded;
            wire             load;
            wire             gated_clk;
            wire             hit;
            wire             loaded_mark;

            // Load on a shift, into the first free slot, or while the head is empty
            if (i == 0) begin : head
                assign load = pop || !occupied[0];
            end else begin : tail
                assign load = (pop && occupied[i]) || (push && occupied[i-1] && !occupied[i]);
            end

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            // Take the entry behind, or the incoming one where none is behind
            if (i == DEPTH - 1) begin : last
                always @(posedge gated_clk) begin
                    value <= incoming_entry;
                end
            end else begin : inner
                always @(posedge gated_clk) begin
                    value <= occupied[i+1] ? slot[i+1].value : incoming_entry;
                end
            end

            // Select the discard of the slot's own port
            if (PORT_BITS == 0) begin : single
                assign hit = discard[0];
            end else begin : ported
                assign hit = discard[value[WIDTH-1 -: PORT_BITS]];
            end

            // Carry the mark with the entry that the slot loads
            if (i == DEPTH - 1) begin : last_mark
                assign loaded_mark = incoming_discarded;
            end else begin : inner_mark
                assign loaded_mark = occupied[i+1] ? (slot[i+1].discarded | slot[i+1].hit) : incoming_discarded;
            end

            // Mark the slot's record as discarded
            // The mark sits in an ungated flop beside the gated entry, because a
            // discard must reach slots whose clock gates are off. A mark left
            // in an empty slot is replaced when the slot is loaded.
            always @(posedge clk) begin
                if (rst) begin
                    discarded <= 1'b0;
                end else if (load) begin
                    discarded <= loaded_mark;
                end else if (hit) begin
                    discarded <= 1'b1;
                end
            end
        end
    endgenerate

    // Track occupancy as a thermometer code
    always @(posedge clk) begin
        if (rst) begin
            occupied <= {DEPTH{1'b0}};
        end else if (pop && !push) begin
            occupied <= occupied >> 1;
        end else if (push && !pop) begin
            occupied <= {occupied[DEPTH-2:0], 1'b1};
        end
    end

    // Follow the source's absent flag whenever the head takes the incoming key
    always @(posedge clk) begin
        if (rst) begin
            absent <= 1'b1;
        end else if (!occupied[0] || (pop && !occupied[1])) begin
            absent <= incoming_absent;
        end
    end

    assign head_valid = occupied[0];
    assign head_absent = absent;
    assign head_entry = slot[0].value;
    assign head_discarded = occupied[0] & slot[0].discarded;
    assign full = occupied[DEPTH-1];

endmodule

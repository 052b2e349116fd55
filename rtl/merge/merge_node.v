// Merge tree node

module merge_node #(
    parameter NODE_DEPTH = 2,
    parameter CHILD_WIDTH = 112,
    parameter LEAVES = 2
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,
    input  wire                   left_valid,
    input  wire                   left_absent,
    input  wire [CHILD_WIDTH-1:0] left_entry,
    output wire                   left_pop,
    input  wire                   right_valid,
    input  wire                   right_absent,
    input  wire [CHILD_WIDTH-1:0] right_entry,
    output wire                   right_pop,
    input  wire [LEAVES-1:0]      discard,
    input  wire                   pop,
    output wire                   head_valid,
    output wire                   head_absent,
    output wire [CHILD_WIDTH:0]   head_entry
);

    localparam PORT_BITS = $clog2(LEAVES);

    wire right_wins;
    wire winner_valid;
    wire winner_absent;
    wire take;
    wire full;

    // Compare the children's registered keys
    // Bit 64 of an entry marks a discarded record, which counts only in a head
    // that holds a record.
    merge_compare u_compare (
        .left_discarded  (left_valid & left_entry[64]),
        .left_absent     (left_absent),
        .left_time       (left_entry[63:0]),
        .right_discarded (right_valid & right_entry[64]),
        .right_absent    (right_absent),
        .right_time      (right_entry[63:0]),
        .right_wins      (right_wins)
    );

    assign winner_valid = right_wins ? right_valid : left_valid;
    assign winner_absent = !right_wins && left_absent;

    // Take a record only while the registered count leaves room
    assign take = winner_valid && !full;
    assign left_pop = take && !right_wins;
    assign right_pop = take && right_wins;

    // Add the discard of each head's own port
    // Both marks are formed before the compare settles, so that the winner
    // selects one of them like the rest of its entry.
    wire left_hit;
    wire right_hit;

    generate
        if (PORT_BITS == 1) begin : pair
            assign left_hit = discard[0];
            assign right_hit = discard[1];
        end else begin : subtree
            wire [LEAVES/2-1:0] left_discard = discard[LEAVES/2-1:0];
            wire [LEAVES/2-1:0] right_discard = discard[LEAVES-1:LEAVES/2];

            assign left_hit = left_discard[left_entry[CHILD_WIDTH-1 -: PORT_BITS-1]];
            assign right_hit = right_discard[right_entry[CHILD_WIDTH-1 -: PORT_BITS-1]];
        end
    endgenerate

    wire left_marked = left_entry[64] | left_hit;
    wire right_marked = right_entry[64] | right_hit;

    // Prepend the winning side as the next port bit
    // The mark leaves the entry for a flop of its own in each slot, so that
    // a discard can reach a record that waits here.
    wire [CHILD_WIDTH-1:0] stored_entry;
    wire                   stored_discarded;

    merge_buffer #(
        .DEPTH     (NODE_DEPTH),
        .WIDTH     (CHILD_WIDTH),
        .PORT_BITS (PORT_BITS)
    ) u_buffer (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .push               (take),
        .incoming_absent    (winner_absent),
        .incoming_entry     (right_wins ? {1'b1, right_entry[CHILD_WIDTH-1:65], right_entry[63:0]} : {1'b0, left_entry[CHILD_WIDTH-1:65], left_entry[63:0]}),
        .incoming_discarded (right_wins ? right_marked : left_marked),
        .discard            (discard),
        .pop                (pop),
        .head_valid         (head_valid),
        .head_absent        (head_absent),
        .head_entry         (stored_entry),
        .head_discarded     (stored_discarded),
        .full               (full)
    );

    assign head_entry = {stored_entry[CHILD_WIDTH-1:64], stored_discarded, stored_entry[63:0]};

endmodule

// Merge key compare

module merge_compare (
    input  wire        left_discarded,
    input  wire        left_absent,
    input  wire [63:0] left_time,
    input  wire        right_discarded,
    input  wire        right_absent,
    input  wire [63:0] right_time,
    output wire        right_wins
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */

    // Take the sign of the 64-bit difference as the modular order
    assign difference = right_time - left_time;

    // Let a discarded record win every compare, an absent key lose every
    // compare and the left side win a tie
    // Both outcomes are formed beside the subtract, so its sign only selects
    // one of them and the node loop grows by no more than a mux.
    wire right_wins_if_earlier = !left_discarded && (right_discarded || !right_absent);
    wire right_wins_otherwise = !left_discarded && (right_discarded || (!right_absent && left_absent));

    assign right_wins = difference[63] ? right_wins_if_earlier : right_wins_otherwise;

endmodule

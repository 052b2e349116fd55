// Merge tree root

module merge_root (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         left_valid,
    input  wire         left_absent,
    input  wire [115:0] left_entry,
    output wire         left_pop,
    input  wire         right_valid,
    input  wire         right_absent,
    input  wire [115:0] right_entry,
    output wire         right_pop,
    input  wire [15:0]  discard,
    output reg          merged_valid,
    output reg  [3:0]   merged_port,
    output reg  [63:0]  merged_timestamp,
    output reg  [47:0]  merged_descriptor,
    output reg          merged_discarded
);

    wire right_wins;
    wire winner_valid;
    wire gated_clk;

    // Compare the level-3 keys
    merge_compare u_compare (
        .left_discarded  (left_valid & left_entry[64]),
        .left_absent     (left_absent),
        .left_time       (left_entry[63:0]),
        .right_discarded (right_valid & right_entry[64]),
        .right_absent    (right_absent),
        .right_time      (right_entry[63:0]),
        .right_wins      (right_wins)
    );

    // Take the winner in every cycle that it is a record, since the output has no ready
    assign winner_valid = right_wins ? right_valid : left_valid;
    assign left_pop = winner_valid && !right_wins;
    assign right_pop = winner_valid && right_wins;

    always @(posedge clk) begin
        if (rst) begin
            merged_valid <= 1'b0;
        end else begin
            merged_valid <= winner_valid;
        end
    end

    // Mark a record that leaves level 3 in the cycle of its port's discard
    wire [7:0] left_discard = discard[7:0];
    wire [7:0] right_discard = discard[15:8];
    wire       left_marked = left_entry[64] | left_discard[left_entry[115:113]];
    wire       right_marked = right_entry[64] | right_discard[right_entry[115:113]];

    // Hold the last record while no new one leaves
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (winner_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        {merged_port, merged_descriptor, merged_timestamp} <= {right_wins, right_wins ? {right_entry[115:65], right_entry[63:0]} : {left_entry[115:65], left_entry[63:0]}};
        merged_discarded <= right_wins ? right_marked : left_marked;
    end

endmodule

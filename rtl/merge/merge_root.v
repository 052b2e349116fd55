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
    output reg          merged_discarded,
    output reg  [63:0]  passed_time,
    output reg          passed_time_valid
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

    // Register the winning key
    // A bound counts as well as a record, so the passed time keeps rising
    // while no record leaves. A discarded record carries an old time and
    // does not count.
    reg        key_present;
    reg        key_all_absent;
    reg [63:0] key_time;

    always @(posedge clk) begin
        if (rst) begin
            key_present <= 1'b0;
            key_all_absent <= 1'b1;
        end else begin
            key_present <= !(!right_wins && left_absent) && !(winner_valid && (right_wins ? right_marked : left_marked));
            key_all_absent <= left_absent && right_absent && !left_valid && !right_valid;
        end
        key_time <= right_wins ? right_entry[63:0] : left_entry[63:0];
    end

    // Keep the highest key passed
    // Drop the time once every port is absent and no record waits at level 3,
    // so that a scale that every port has left cannot hold it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] rise = key_time - passed_time;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            passed_time_valid <= 1'b0;
        end else if (key_all_absent) begin
            passed_time_valid <= 1'b0;
        end else if (key_present) begin
            passed_time_valid <= 1'b1;
        end
    end

    wire passed_clk;

    clock_gate u_passed_gate (
        .clk         (clk),
        .enable      (key_present && (!passed_time_valid || !rise[63])),
        .test_enable (scan_en),
        .gated_clk   (passed_clk)
    );

    always @(posedge passed_clk) begin
        passed_time <= key_time;
    end

endmodule

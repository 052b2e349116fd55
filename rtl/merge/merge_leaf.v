// Merge leaf

module merge_leaf #(
    parameter LEAF_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         leaf_valid,
    input  wire         leaf_absent,
    input  wire [63:0]  leaf_key,
    input  wire [47:0]  leaf_descriptor,
    input  wire         leaf_discard,
    output reg          leaf_credit,
    output reg          port_discard,
    input  wire         pop,
    output wire         head_valid,
    output wire         head_absent,
    output wire [112:0] head_entry
);

    wire [111:0] head_record;
    wire         head_discarded;

    // Register the discard at the pin
    // The registered pulse reaches the leaf and the nodes above it in the
    // same cycle. The record of the same transfer is then in the leaf or on
    // its way into the node above, because a pushed record cannot leave in
    // the cycle in which it arrives.
    always @(posedge clk) begin
        if (rst) begin
            port_discard <= 1'b0;
        end else begin
            port_discard <= leaf_discard;
        end
    end

    // Credits guarantee a free entry for every record, so the full flag is not needed here
    // A record from the port enters unmarked. The registered discard belongs
    // to the transfer before it and must not mark a record sent after a join.
    /* verilator lint_off PINCONNECTEMPTY */
    merge_buffer #(
        .DEPTH (LEAF_DEPTH),
        .WIDTH (112)
    ) u_buffer (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .push               (leaf_valid),
        .incoming_absent    (leaf_absent),
        .incoming_entry     ({leaf_descriptor, leaf_key}),
        .incoming_discarded (1'b0),
        .discard            (port_discard),
        .pop                (pop),
        .head_valid         (head_valid),
        .head_absent        (head_absent),
        .head_entry         (head_record),
        .head_discarded     (head_discarded),
        .full               ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Place the mark above the key, where every node entry carries it
    assign head_entry = {head_record[111:64], head_discarded, head_record[63:0]};

    // Return a credit for each entry that leaves
    always @(posedge clk) begin
        if (rst) begin
            leaf_credit <= 1'b0;
        end else begin
            leaf_credit <= pop;
        end
    end

endmodule

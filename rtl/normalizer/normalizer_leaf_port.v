// Leaf port of one normalizer port

module normalizer_leaf_port #(
    parameter LEAF_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         absent,
    input  wire         bound_valid,
    input  wire [63:0]  bound,
    input  wire         record_pending,
    input  wire         joined,
    input  wire         head_valid,
    input  wire [111:0] head_record,
    input  wire         head_stale,
    output wire         head_pop,
    input  wire         credit_return,
    output reg          leaf_valid,
    output reg          leaf_absent,
    output reg  [63:0]  leaf_key,
    output reg  [47:0]  leaf_descriptor,
    output reg          leaf_discard
);

    localparam CREDIT_WIDTH = $clog2(LEAF_DEPTH + 1);

    reg [CREDIT_WIDTH-1:0] credits;

    // Send the head with a credit
    // A credit that returns in this cycle can be spent at once, which keeps
    // one port alone at one record per cycle around the four-cycle loop.
    wire send_record = head_valid & ((credits != 0) | credit_return);

    assign head_pop = send_record;

    // Count credits
    always @(posedge clk) begin
        if (rst) begin
            credits <= LEAF_DEPTH;
        end else if (credit_return & !send_record) begin
            credits <= credits + 1'b1;
        end else if (!credit_return & send_record) begin
            credits <= credits - 1'b1;
        end
    end

    // Keep the last key shown for a kept record or a valid bound
    // A discarded record never sets it, and a join forgets it at the first
    // bound after the join, since the port's new records may lie below it.
    reg [63:0] held_key;

    always @(posedge clk) begin
        if (send_record & !head_stale) begin
            held_key <= head_record[111:48];
        end else if (!record_pending & bound_valid) begin
            held_key <= bound;
        end
    end

    // Register the transfer
    // Hold the last kept key while a kept record is on its way, so that no
    // bound passes a record that has not been sent yet.
    always @(posedge clk) begin
        if (rst) begin
            leaf_valid <= 1'b0;
            leaf_absent <= 1'b1;
            leaf_key <= 64'd0;
        end else begin
            leaf_valid <= send_record;
            leaf_absent <= !send_record & !record_pending & absent;
            if (send_record) begin
                leaf_key <= head_record[111:48];
            end else if (!record_pending) begin
                leaf_key <= bound;
            end else begin
                leaf_key <= held_key;
            end
        end
    end

    // Discard at a join and with each record from before it
    always @(posedge clk) begin
        if (rst) begin
            leaf_discard <= 1'b0;
        end else begin
            leaf_discard <= joined | (send_record & head_stale);
        end
    end

    // Pass the descriptor, which the leaf reads only with a record
    always @(posedge clk) begin
        leaf_descriptor <= head_record[47:0];
    end

endmodule

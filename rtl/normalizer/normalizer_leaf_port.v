// Leaf port of one normalizer port

module normalizer_leaf_port #(
    parameter LEAF_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         absent,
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

    // Register the transfer
    // Hold the last key while a kept record is on its way, so that no bound
    // passes a record that has not been sent yet. A discarded record goes
    // with the held key, since the merge never reads a discarded key, so its
    // own time never becomes the key that the port repeats.
    always @(posedge clk) begin
        if (rst) begin
            leaf_valid <= 1'b0;
            leaf_absent <= 1'b1;
            leaf_key <= 64'd0;
        end else begin
            leaf_valid <= send_record;
            leaf_absent <= !send_record & !record_pending & absent;
            if (send_record & !head_stale) begin
                leaf_key <= head_record[111:48];
            end else if (!record_pending) begin
                leaf_key <= bound;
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

// Reference time relay

module aggregator_time_relay (
    input  wire        clk_core,
    input  wire        core_reset,

    input  wire [63:0] stored_time,
    input  wire        stored_time_valid,
    input  wire [63:0] passed_time,
    input  wire        passed_time_valid,

    output reg  [63:0] merged_time,
    output reg         merged_time_valid
);

    // Register both times where they arrive
    reg [63:0] stored_in;
    reg        stored_in_valid;
    reg [63:0] passed_in;
    reg        passed_in_valid;

    always @(posedge clk_core) begin
        if (core_reset) begin
            stored_in_valid <= 1'b0;
            passed_in_valid <= 1'b0;
        end else begin
            stored_in_valid <= stored_time_valid;
            passed_in_valid <= passed_time_valid;
        end
        stored_in <= stored_time;
        passed_in <= passed_time;
    end

    // Send the later of the two to the normalizers
    // The passed time rises with the bounds while no record flows, so after
    // an idle time it is the later one. The last time out is later only
    // after every port has been absent, and then it keeps a port that joins
    // far below it behind until the order check lets it go.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] lead = stored_in - passed_in;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        stored_later = stored_in_valid & (!passed_in_valid | !lead[63]);

    always @(posedge clk_core) begin
        if (core_reset) begin
            merged_time_valid <= 1'b0;
        end else begin
            merged_time_valid <= stored_in_valid | passed_in_valid;
        end
    end

    always @(posedge clk_core) begin
        merged_time <= stored_later ? stored_in : passed_in;
    end

endmodule

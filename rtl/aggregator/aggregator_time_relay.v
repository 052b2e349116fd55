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

    // Register the time in the middle channel
    // One stage carries the time to the four normalizers, whose own input
    // registers take it from here. The last time out serves while the order
    // check holds it, and the merge's passed time in every other state, so
    // that a port can be behind with IDLE_LIMIT = 0, after an idle timeout
    // and before the first record out.
    always @(posedge clk_core) begin
        if (core_reset) begin
            merged_time_valid <= 1'b0;
        end else begin
            merged_time_valid <= stored_time_valid | passed_time_valid;
        end
    end

    always @(posedge clk_core) begin
        merged_time <= stored_time_valid ? stored_time : passed_time;
    end

endmodule

// Output stage

module aggregator_output_stage (
    input  wire        clk_core,
    input  wire        core_reset,

    input  wire        merged_valid,
    input  wire [3:0]  merged_port,
    input  wire [63:0] merged_timestamp,
    input  wire [47:0] merged_descriptor,
    input  wire        merged_discarded,
    input  wire [31:0] idle_limit,

    output reg         out_valid,
    output reg  [3:0]  out_port,
    output reg  [63:0] out_timestamp,
    output reg  [47:0] out_descriptor,
    output reg         record_dropped,
    output reg         order_armed
);

    // Register the record at the merge's pins
    // The merge's output pins lie a channel away from the out_* pins, so the
    // record crosses that wire in a cycle of its own before the order check.
    reg        received_valid;
    reg [3:0]  received_port;
    reg [63:0] received_timestamp;
    reg [47:0] received_descriptor;
    reg        received_discarded;

    always @(posedge clk_core) begin
        if (core_reset) begin
            received_valid <= 1'b0;
        end else begin
            received_valid <= merged_valid;
        end
    end

    always @(posedge clk_core) begin
        received_port <= merged_port;
        received_timestamp <= merged_timestamp;
        received_descriptor <= merged_descriptor;
        received_discarded <= merged_discarded;
    end

    // Order check against the last emitted time
    // A discarded record is dropped whatever its time.
    // verilator lint_off UNUSEDSIGNAL
    wire [63:0] difference = received_timestamp - out_timestamp;
    // verilator lint_on UNUSEDSIGNAL
    wire        earlier = difference[63];
    wire        emit = received_valid & ~received_discarded & ~(order_armed & earlier);

    always @(posedge clk_core) begin
        if (core_reset) begin
            out_valid <= 1'b0;
            record_dropped <= 1'b0;
        end else begin
            out_valid <= emit;
            record_dropped <= received_valid & ~emit;
        end
    end

    // Output registers hold while no record leaves
    always @(posedge clk_core) begin
        if (core_reset) begin
            out_port <= 4'd0;
            out_timestamp <= 64'd0;
            out_descriptor <= 48'd0;
        end else if (emit) begin
            out_port <= received_port;
            out_timestamp <= received_timestamp;
            out_descriptor <= received_descriptor;
        end
    end

    // Idle timeout
    // Count idle cycles up and compare them with the limit in force, so that a
    // limit written during an idle time applies at once. Once the limit is
    // reached the stored time stays invalid until the next record, even if
    // the limit is raised again. IDLE_LIMIT = 0 keeps the check off. A
    // discarded record does not count as a record here.
    reg        stored_valid;
    reg [31:0] idle_cycles;

    wire        received_record = received_valid & ~received_discarded;
    wire [31:0] idle_cycles_next = received_record ? 32'd0 : (idle_cycles + {31'd0, idle_cycles != 32'hffff_ffff});
    wire        idle_expired = idle_cycles >= idle_limit;
    wire        stored_valid_next = emit | (stored_valid & ~idle_expired);

    always @(posedge clk_core) begin
        if (core_reset) begin
            stored_valid <= 1'b0;
            idle_cycles <= 32'd0;
        end else begin
            stored_valid <= stored_valid_next;
            idle_cycles <= idle_cycles_next;
        end
    end

    always @(*) begin
        order_armed = stored_valid & ~idle_expired;
    end

endmodule

// Late check and bounds

module normalizer_late_check (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [3:0]   taking_part,
    input  wire [3:0]   rejoin,
    input  wire         result_valid,
    input  wire [2:0]   result_kind,
    input  wire [1:0]   result_port,
    input  wire [63:0]  result_time,
    input  wire [63:0]  result_local,
    input  wire [47:0]  result_descriptor,
    input  wire [3:0]   holds_records,
    input  wire [63:0]  merged_time,
    input  wire         merged_time_valid,
    input  wire [127:0] allowance,
    input  wire [31:0]  relock_limit,
    output reg  [111:0] write_record,
    output reg  [3:0]   accepted,
    output reg  [3:0]   late,
    output reg  [3:0]   absent,
    output wire [255:0] bound,
    output reg  [3:0]   bound_valid,
    output reg  [63:0]  raise_time,
    output reg  [3:0]   record_pending,
    output reg  [3:0]   mark_stale,
    output reg  [3:0]   behind
);

    localparam [2:0] KIND_BOUND = 3'd1;
    localparam [2:0] KIND_RECORD = 3'd2;

    // Match the five select-to-result stages, so each result sees the port
    // as it stood when its operands were taken.
    localparam DEPTH = 5;

    reg [4*DEPTH-1:0] part_line;
    reg [4*DEPTH-1:0] rejoin_line;

    always @(posedge clk) begin
        if (rst) begin
            part_line <= {(4*DEPTH){1'b0}};
            rejoin_line <= {(4*DEPTH){1'b0}};
        end else begin
            part_line <= {part_line[4*DEPTH-5:0], taking_part};
            rejoin_line <= {rejoin_line[4*DEPTH-5:0], rejoin};
        end
    end

    wire [3:0] part_late = part_line[4*DEPTH-1 -: 4];
    wire [3:0] rejoin_late = rejoin_line[4*DEPTH-1 -: 4];

    // Compare with the port's bound
    wire [3:0]  result_select = 4'b0001 << result_port;
    wire [63:0] port_bound = bound[64*result_port +: 64];
    wire [63:0] difference = result_time - port_bound;
    wire        earlier = difference[63];
    wire        present = part_late[result_port];
    wire        established = bound_valid[result_port];
    wire        is_record = result_valid & (result_kind == KIND_RECORD);
    wire        is_bound = result_valid & (result_kind == KIND_BOUND);

    // Compare with the last time out, for a port that is behind
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] out_difference = result_time - merged_time;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        before_out = established & behind[result_port] & out_difference[63];

    wire        take_record = is_record & present & (!established | !earlier) & !before_out;
    wire        drop_late = is_record & present & ((established & earlier) | before_out);
    wire        drop_absent = is_record & !present;
    wire        raise_bound = (take_record | (is_bound & present)) & (!established | !earlier);

    // Raise or load the bound
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : bound_store
            wire       bound_clk;
            reg [63:0] port_bound_value;

            clock_gate u_bound_gate (
                .clk         (clk),
                .enable      (raise_bound & result_select[i]),
                .test_enable (scan_en),
                .gated_clk   (bound_clk)
            );

            always @(posedge bound_clk) begin
                port_bound_value <= result_time;
            end

            assign bound[64*i +: 64] = port_bound_value;
        end
    endgenerate

    // Track which bounds hold
    // A rejoin clears the bound after this cycle's result, because that result
    // was converted with the parameters from before the rejoin.
    always @(posedge clk) begin : bound_state
        integer k;

        if (rst) begin
            bound_valid <= 4'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                bound_valid[k] <= part_late[k] & !rejoin_late[k] & (bound_valid[k] | (raise_bound & result_select[k]));
            end
        end
    end

    // Register the outcome of each record
    // A record taken before the first bound loads the bound with its own time,
    // so it does not hold the leaf key in the next cycle. The leaf port sends
    // that bound instead of a key loaded while the port was absent. The last
    // record converted before a join is discarded, so it holds nothing either.
    always @(posedge clk) begin : outcome
        integer k;

        if (rst) begin
            accepted <= 4'd0;
            late <= 4'd0;
            absent <= 4'd0;
            record_pending <= 4'd0;
            mark_stale <= 4'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                accepted[k] <= take_record & result_select[k];
                late[k] <= drop_late & result_select[k];
                absent[k] <= drop_absent & result_select[k];
                record_pending[k] <= (take_record & established & !rejoin_late[k] & result_select[k]) | (accepted[k] & !mark_stale[k]) | holds_records[k];
                mark_stale[k] <= rejoin_late[k];
            end
        end
        write_record <= {result_time, result_descriptor};
        raise_time <= result_local;
    end

    // Compare the new bound with the last time out
    // One subtract serves the four ports, because a bound result comes at
    // most once a cycle. The margin's compare follows the subtract in a
    // second stage, so the two carry chains never share a cycle.
    reg [3:0] compare_due;
    reg [1:0] compare_port;

    always @(posedge clk) begin
        if (rst) begin
            compare_due <= 4'd0;
        end else begin
            compare_due <= {4{is_bound & present}} & result_select;
        end
        compare_port <= result_port;
    end

    wire [63:0] lag = merged_time - bound[64*compare_port +: 64];
    wire [32:0] margin = {1'b0, allowance[32*compare_port +: 32]} + {1'b0, relock_limit};

    // Register the lag against its margin
    reg [3:0]  verdict_due;
    reg        lag_valid;
    reg        lag_high;
    reg [32:0] lag_low;
    reg [32:0] lag_margin;

    always @(posedge clk) begin
        if (rst) begin
            verdict_due <= 4'd0;
        end else begin
            verdict_due <= compare_due & bound_valid;
        end
        lag_valid <= merged_time_valid & !lag[63];
        lag_high <= |lag[62:33];
        lag_low <= lag[32:0];
        lag_margin <= margin;
    end

    wire far_behind = lag_valid & (lag_high | (lag_low > lag_margin));

    always @(posedge clk) begin : behind_state
        integer k;

        if (rst) begin
            behind <= 4'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (!bound_valid[k]) begin
                    behind[k] <= 1'b0;
                end else if (verdict_due[k]) begin
                    behind[k] <= far_behind;
                end
            end
        end
    end

endmodule

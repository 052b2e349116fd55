// Snapshot capture

module aggregator_snapshot_capture (
    input  wire          clk_core,
    input  wire          core_reset,
    input  wire          scan_en,

    input  wire          request,
    output reg           acknowledge,

    input  wire [1663:0] counters,
    input  wire [1:0]    status_select,
    output reg           status_capture,
    output reg  [2:0]    status_word,
    input  wire [127:0]  status_data,
    input  wire [3:0]    status_locked,

    output wire [1824:0] snapshot
);

    // Handshake
    wire request_sync;

    sync_2ff #(.WIDTH(1), .RESET_VALUE(0)) u_request_sync (
        .clk      (clk_core),
        .rst      (core_reset),
        .async_in (request),
        .sync_out (request_sync)
    );

    // Collect the normalizers' held state
    // The normalizers hold their state two cycles after the take, in the
    // cycle that the counters are copied, and each word returns three cycles
    // after it is asked for. The acknowledge waits for the last word.
    reg       collecting;
    reg [2:0] phase;

    wire take   = request_sync & ~acknowledge & ~collecting;
    wire finish = collecting & (phase == 3'd7);

    always @(posedge clk_core) begin
        if (core_reset) begin
            acknowledge <= 1'b0;
            collecting <= 1'b0;
            phase <= 3'd0;
            status_capture <= 1'b0;
        end else begin
            acknowledge <= request_sync & (acknowledge | finish);
            status_capture <= take;
            if (take) begin
                collecting <= 1'b1;
                phase <= 3'd0;
            end else if (finish) begin
                collecting <= 1'b0;
            end else if (collecting) begin
                phase <= phase + 3'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        status_word <= phase;
    end

    // Select one normalizer's status
    // Keep the select of the cycle that sends status_capture, which is the
    // cycle whose local port the normalizers hold, so a STATUS_PORT change
    // during the collection cannot mix two ports.
    reg [1:0] held_select;

    always @(posedge clk_core) begin
        if (status_capture) begin
            held_select <= status_select;
        end
    end

    wire [31:0] selected_data   = status_data[32*held_select +: 32];
    wire        selected_locked = status_locked[held_select];

    // Counter bank
    wire counter_clock;

    clock_gate u_snapshot_gate (
        .clk         (clk_core),
        .enable      (collecting & (phase == 3'd1)),
        .test_enable (scan_en),
        .gated_clk   (counter_clock)
    );

    reg [1663:0] snapshot_counters;

    always @(posedge counter_clock) begin
        snapshot_counters <= counters;
    end

    // Status words, rate first
    reg [159:0] snapshot_status;
    reg         snapshot_locked;

    always @(posedge clk_core) begin
        if (collecting) begin
            case (phase)
                3'd3: begin
                    snapshot_status[31:0] <= selected_data;
                    snapshot_locked <= selected_locked;
                end
                3'd4: snapshot_status[63:32] <= selected_data;
                3'd5: snapshot_status[95:64] <= selected_data;
                3'd6: snapshot_status[127:96] <= selected_data;
                3'd7: snapshot_status[159:128] <= selected_data;
                default: begin
                end
            endcase
        end
    end

    assign snapshot = {snapshot_locked, snapshot_status, snapshot_counters};

endmodule

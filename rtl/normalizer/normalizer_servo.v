// Sync-sample servo

module normalizer_servo (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         configured,
    input  wire [3:0]   port_enable,
    input  wire [31:0]  gain_proportional,
    input  wire [31:0]  gain_integral,
    input  wire [31:0]  step_limit,
    input  wire [31:0]  relock_limit,
    input  wire [4:0]   trim_shift,
    input  wire         sample_valid,
    input  wire [1:0]   sample_port,
    input  wire [63:0]  sample_local,
    input  wire [63:0]  sample_master,
    output wire         request_valid,
    output wire [2:0]   request_kind,
    output wire [1:0]   request_port,
    output wire [63:0]  request_time,
    output wire [63:0]  request_anchor,
    output wire [31:0]  request_multiplier,
    input  wire         request_grant,
    input  wire         result_valid,
    input  wire [2:0]   result_kind,
    input  wire [63:0]  result_time,
    input  wire [255:0] trim_base,
    output wire [255:0] offset,
    output wire [255:0] anchor,
    output wire [127:0] rate,
    output reg  [3:0]   locked,
    output wire [3:0]   arrival,
    output wire [3:0]   rejoin,
    output reg  [3:0]   trim_valid,
    output reg  [55:0]  trim_step,
    output reg          sample_taken,
    output reg          sample_dropped
);

    localparam [2:0] KIND_CONVERT = 3'd3;
    localparam [2:0] KIND_PROPORTIONAL = 3'd4;
    localparam [2:0] KIND_INTEGRAL = 3'd5;

    localparam [3:0] STATE_IDLE = 4'd0;
    localparam [3:0] STATE_CONVERT = 4'd1;
    localparam [3:0] STATE_CONVERT_WAIT = 4'd2;
    localparam [3:0] STATE_COMPARE = 4'd3;
    localparam [3:0] STATE_DECIDE = 4'd4;
    localparam [3:0] STATE_GAINS = 4'd5;
    localparam [3:0] STATE_GAINS_WAIT = 4'd6;
    localparam [3:0] STATE_CLAMP = 4'd7;
    localparam [3:0] STATE_TRACK = 4'd8;
    localparam [3:0] STATE_TRIM = 4'd9;
    localparam [3:0] STATE_ACQUIRE = 4'd10;
    localparam [3:0] STATE_ACQUIRE_COMMIT = 4'd11;
    localparam [3:0] STATE_FLUSH = 4'd12;

    // Operations already issued when a configuration is dropped return within
    // this many cycles, and the flush keeps them away from the next sample.
    localparam [2:0] FLUSH_CYCLES = 3'd6;

    reg [3:0]   state;
    reg [2:0]   flush_count;
    reg [3:0]   pending_valid;
    wire [255:0] pending_local;
    wire [255:0] pending_master;
    reg [1:0]   last_port;
    reg [1:0]   work_port;
    reg [63:0]  work_local;
    reg [63:0]  work_master;
    reg [63:0]  converted;
    reg [63:0]  difference;
    reg [63:0]  base;
    reg [33:0]  product_proportional;
    reg [33:0]  product_integral;
    reg         proportional_granted;
    reg [33:0]  step;
    reg [33:0]  rate_sum;
    wire [219:0] pending_error;
    reg [54:0]  work_error;

    // Pick the next pending port after the last one served
    reg       pick_any;
    reg [1:0] pick_port;

    always @(*) begin : pick_search
        integer n;

        pick_any = 1'b0;
        pick_port = last_port;
        for (n = 4; n >= 1; n = n - 1) begin
            if (pending_valid[last_port + n[1:0]]) begin
                pick_any = 1'b1;
                pick_port = last_port + n[1:0];
            end
        end
    end

    wire pick = (state == STATE_IDLE) & configured & pick_any;
    wire [3:0] pick_select = 4'b0001 << pick_port;
    wire [3:0] sample_select = 4'b0001 << sample_port;

    // Hold one pending sample per port
    // The trim error is taken, and the trim base restarted from L, as each
    // sample arrives, so that the service latency never enters the error.
    // A replaced sample's error is added to that of its replacement. Each
    // port's register sums its own base and error, so that the sample's port
    // selects only the clock gate and not the 55-bit operands. The sum is
    // formed both ways, each in one three-operand add, and the replace
    // decision, which comes late from the pick, only selects one of them.
    wire arrival_replaces = pending_valid[sample_port] & !(pick & pick_select[sample_port]);

    assign arrival = {4{sample_valid & configured}} & sample_select;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : pending
            wire       pending_clk;
            reg [63:0] local_time;
            reg [63:0] master_time;
            reg [54:0] error;
            wire       replaces = pending_valid[i] & !(pick & pick_select[i]);
            wire [54:0] fresh = sample_local[54:0] - trim_base[64*i +: 55];
            wire [54:0] summed = error + sample_local[54:0] - trim_base[64*i +: 55];

            clock_gate u_pending_gate (
                .clk         (clk),
                .enable      (arrival[i]),
                .test_enable (scan_en),
                .gated_clk   (pending_clk)
            );

            always @(posedge pending_clk) begin
                local_time <= sample_local;
                master_time <= sample_master;
                error <= replaces ? summed : fresh;
            end

            assign pending_local[64*i +: 64] = local_time;
            assign pending_master[64*i +: 64] = master_time;
            assign pending_error[55*i +: 55] = error;
        end
    endgenerate

    always @(posedge clk) begin : pending_track
        integer k;

        if (rst) begin
            pending_valid <= 4'd0;
            sample_taken <= 1'b0;
            sample_dropped <= 1'b0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (!configured) begin
                    pending_valid[k] <= 1'b0;
                end else if (sample_valid & sample_select[k]) begin
                    pending_valid[k] <= 1'b1;
                end else if (pick & pick_select[k]) begin
                    pending_valid[k] <= 1'b0;
                end
            end
            sample_taken <= pick;
            sample_dropped <= configured & sample_valid & arrival_replaces;
        end
    end

    // Relock on an error beyond the limit in either direction
    wire [64:0] excess_above = {difference[63], difference} + {33'h1_FFFF_FFFF, ~relock_limit};
    wire [64:0] excess_below = {difference[63], difference} + {33'd0, relock_limit};
    wire        relock = !excess_above[64] | excess_below[64];

    // Step through one sample
    wire work_locked = locked[work_port];

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            flush_count <= 3'd0;
            last_port <= 2'd0;
            proportional_granted <= 1'b0;
        end else if (!configured & (state != STATE_IDLE) & (state != STATE_FLUSH)) begin
            state <= STATE_FLUSH;
            flush_count <= FLUSH_CYCLES;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (pick) begin
                        last_port <= pick_port;
                        state <= locked[pick_port] ? STATE_CONVERT : STATE_ACQUIRE;
                    end
                end
                STATE_CONVERT: begin
                    if (request_grant) begin
                        state <= STATE_CONVERT_WAIT;
                    end
                end
                STATE_CONVERT_WAIT: begin
                    if (result_valid & (result_kind == KIND_CONVERT)) begin
                        state <= STATE_COMPARE;
                    end
                end
                STATE_COMPARE: begin
                    state <= STATE_DECIDE;
                end
                STATE_DECIDE: begin
                    proportional_granted <= 1'b0;
                    state <= (relock | !work_locked) ? STATE_ACQUIRE : STATE_GAINS;
                end
                STATE_GAINS: begin
                    if (request_grant) begin
                        proportional_granted <= 1'b1;
                        if (proportional_granted) begin
                            state <= STATE_GAINS_WAIT;
                        end
                    end
                end
                STATE_GAINS_WAIT: begin
                    if (result_valid & (result_kind == KIND_INTEGRAL)) begin
                        state <= STATE_CLAMP;
                    end
                end
                STATE_CLAMP: begin
                    state <= STATE_TRACK;
                end
                STATE_TRACK: begin
                    state <= STATE_TRIM;
                end
                STATE_TRIM: begin
                    state <= STATE_IDLE;
                end
                STATE_ACQUIRE: begin
                    state <= STATE_ACQUIRE_COMMIT;
                end
                STATE_ACQUIRE_COMMIT: begin
                    state <= STATE_IDLE;
                end
                STATE_FLUSH: begin
                    flush_count <= flush_count - 3'd1;
                    if (flush_count == 3'd1) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Request the conversion of L, then the two gain products
    // The error goes in as a negated, pre-shifted anchor with a zero time,
    // so the unit's fixed >>> 40 yields (e * gain) >>> 32. The shift is exact
    // because the gain path runs only while |e| is within the 32-bit limit.
    wire gains = state == STATE_GAINS;

    assign request_valid = (state == STATE_CONVERT) | gains;
    assign request_kind = !gains ? KIND_CONVERT : proportional_granted ? KIND_INTEGRAL : KIND_PROPORTIONAL;
    assign request_port = work_port;
    assign request_time = gains ? 64'd0 : work_local;
    assign request_anchor = {difference[55:0], 8'd0};
    assign request_multiplier = proportional_granted ? gain_integral : gain_proportional;

    // Limit the backward step to min(STEP_LIMIT, 2^20)
    wire [33:0] limit = (step_limit[31:20] != 12'd0) ? 34'h0_0010_0000 : {2'd0, step_limit};
    wire [33:0] step_margin = product_proportional + limit;
    wire [33:0] step_floor = ~limit + 34'd1;

    // Saturate the rate
    wire        rate_high = !rate_sum[33] & (rate_sum[32] | rate_sum[31]);
    wire        rate_low = rate_sum[33] & !(rate_sum[32] & rate_sum[31]);
    wire [31:0] rate_saturated = rate_high ? 32'h7FFF_FFFF : rate_low ? 32'h8000_0000 : rate_sum[31:0];

    wire [63:0] pick_local = pending_local[64*pick_port +: 64];
    wire [63:0] pick_master = pending_master[64*pick_port +: 64];
    wire [31:0] work_rate = rate[32*work_port +: 32];
    wire [63:0] base_source = (state == STATE_ACQUIRE) ? work_master : converted;

    // Hold the working values
    wire converted_load = (state == STATE_CONVERT_WAIT) & result_valid & (result_kind == KIND_CONVERT);
    wire compare_load = (state == STATE_COMPARE) | (state == STATE_ACQUIRE);
    wire work_clk;
    wire converted_clk;
    wire compare_clk;
    wire clamp_clk;

    clock_gate u_work_gate (
        .clk         (clk),
        .enable      (pick),
        .test_enable (scan_en),
        .gated_clk   (work_clk)
    );

    clock_gate u_converted_gate (
        .clk         (clk),
        .enable      (converted_load),
        .test_enable (scan_en),
        .gated_clk   (converted_clk)
    );

    clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (compare_load),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    clock_gate u_clamp_gate (
        .clk         (clk),
        .enable      (state == STATE_CLAMP),
        .test_enable (scan_en),
        .gated_clk   (clamp_clk)
    );

    always @(posedge work_clk) begin
        work_port <= pick_port;
        work_local <= pick_local;
        work_master <= pick_master;
        work_error <= pending_error[55*pick_port +: 55];
    end

    always @(posedge converted_clk) begin
        converted <= result_time;
    end

    always @(posedge compare_clk) begin
        difference <= converted - work_master;
        base <= base_source - work_local;
    end

    always @(posedge clk) begin
        if (result_valid & (result_kind == KIND_PROPORTIONAL)) begin
            product_proportional <= result_time[33:0];
        end
        if (result_valid & (result_kind == KIND_INTEGRAL)) begin
            product_integral <= result_time[33:0];
        end
    end

    always @(posedge clamp_clk) begin
        step <= step_margin[33] ? step_floor : product_proportional;
        rate_sum <= {{2{work_rate[31]}}, work_rate} + product_integral;
    end

    // Commit the port state
    wire [3:0]  work_select = 4'b0001 << work_port;
    wire        track_commit = state == STATE_TRACK;
    wire        acquire_commit = state == STATE_ACQUIRE_COMMIT;
    wire [63:0] track_offset = base + {{30{step[33]}}, step};

    generate
        for (i = 0; i < 4; i = i + 1) begin : port_state
            wire       state_clk;
            reg [63:0] port_offset;
            reg [63:0] port_anchor;
            reg [31:0] port_rate;

            clock_gate u_state_gate (
                .clk         (clk),
                .enable      (rst | ((track_commit | acquire_commit) & work_select[i])),
                .test_enable (scan_en),
                .gated_clk   (state_clk)
            );

            always @(posedge state_clk) begin
                if (rst) begin
                    port_offset <= 64'd0;
                    port_anchor <= 64'd0;
                    port_rate <= 32'd0;
                end else begin
                    port_offset <= track_commit ? track_offset : base;
                    port_anchor <= work_local;
                    if (track_commit) begin
                        port_rate <= rate_saturated;
                    end
                end
            end

            assign offset[64*i +: 64] = port_offset;
            assign anchor[64*i +: 64] = port_anchor;
            assign rate[32*i +: 32] = port_rate;

            always @(posedge clk) begin
                if (rst | !(configured & port_enable[i])) begin
                    locked[i] <= 1'b0;
                end else if (acquire_commit & work_select[i]) begin
                    locked[i] <= 1'b1;
                end
            end
        end
    endgenerate

    generate
        for (i = 0; i < 4; i = i + 1) begin : commit_decode
            assign rejoin[i] = acquire_commit & work_select[i];
        end
    endgenerate

    // Trim the step by the shifted error of the sample interval
    wire trim_step_clk;

    clock_gate u_trim_step_gate (
        .clk         (clk),
        .enable      (state == STATE_TRIM),
        .test_enable (scan_en),
        .gated_clk   (trim_step_clk)
    );

    always @(posedge trim_step_clk) begin
        trim_step <= {1'b0, work_error} << (6'd32 - {1'b0, trim_shift});
    end

    always @(posedge clk) begin
        if (rst) begin
            trim_valid <= 4'd0;
        end else begin
            trim_valid <= {4{state == STATE_TRIM}} & work_select;
        end
    end

endmodule

// Timestamp normalizer

module normalizer (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [3:0]   cap_valid,
    output wire [3:0]   cap_ready,
    input  wire [255:0] cap_timestamp,
    input  wire [191:0] cap_descriptor,
    input  wire         sync_valid,
    input  wire [1:0]   sync_port,
    input  wire [63:0]  sync_local_time,
    input  wire [63:0]  sync_master_time,
    input  wire         cfg_valid,
    input  wire         cfg_clear,
    input  wire         cfg_write,
    input  wire [3:0]   cfg_address,
    input  wire [31:0]  cfg_data,
    output wire [3:0]   leaf_valid,
    output wire [3:0]   leaf_absent,
    output wire [255:0] leaf_key,
    output wire [191:0] leaf_descriptor,
    input  wire [3:0]   leaf_credit,
    output wire [3:0]   leaf_discard,
    input  wire [63:0]  merged_time,
    input  wire         merged_time_valid,
    output wire [3:0]   event_accepted,
    output wire [3:0]   event_late,
    output wire [3:0]   event_absent,
    output wire         event_sync_taken,
    output wire         event_sync_dropped,
    input  wire [1:0]   status_port,
    input  wire         status_capture,
    input  wire [2:0]   status_word,
    output reg  [31:0]  status_data,
    output reg          status_locked,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    wire rst;

    reset_sync u_reset_sync (
        .clk         (clk_core),
        .rst_n_async (rst_core_n),
        .rst         (rst)
    );

    // Register the configuration inputs
    reg        cfg_valid_in;
    reg        cfg_clear_in;
    reg        cfg_write_in;
    reg [3:0]  cfg_address_in;
    reg [31:0] cfg_data_in;

    always @(posedge clk_core) begin
        if (rst) begin
            cfg_valid_in <= 1'b0;
            cfg_clear_in <= 1'b0;
            cfg_write_in <= 1'b0;
        end else begin
            cfg_valid_in <= cfg_valid;
            cfg_clear_in <= cfg_clear;
            cfg_write_in <= cfg_write;
        end
        cfg_address_in <= cfg_address;
        cfg_data_in <= cfg_data;
    end

    // Collect the configuration words
    // The words are staged and applied together at cfg_valid, so the servo
    // never runs on a half-written configuration.
    localparam [3:0] WORD_KP           = 4'd0;
    localparam [3:0] WORD_KI           = 4'd1;
    localparam [3:0] WORD_STEP_LOW     = 4'd2;
    localparam [3:0] WORD_STEP_HIGH    = 4'd3;
    localparam [3:0] WORD_TRIM_SHIFT   = 4'd4;
    localparam [3:0] WORD_STEP_LIMIT   = 4'd5;
    localparam [3:0] WORD_RELOCK_LIMIT = 4'd6;
    localparam [3:0] WORD_PORT_ENABLE  = 4'd7;
    localparam [3:0] WORD_ALLOWANCE_0  = 4'd8;
    localparam [3:0] WORD_ALLOWANCE_1  = 4'd9;
    localparam [3:0] WORD_ALLOWANCE_2  = 4'd10;
    localparam [3:0] WORD_ALLOWANCE_3  = 4'd11;

    reg [31:0]  cfg_kp_in;
    reg [31:0]  cfg_ki_in;
    reg [55:0]  cfg_local_step_in;
    reg [4:0]   cfg_trim_shift_in;
    reg [127:0] cfg_allowance_in;
    reg [31:0]  cfg_step_limit_in;
    reg [31:0]  cfg_relock_limit_in;
    reg [3:0]   cfg_port_enable_in;

    always @(posedge clk_core) begin
        if (cfg_write_in) begin
            case (cfg_address_in)
                WORD_KP:           cfg_kp_in <= cfg_data_in;
                WORD_KI:           cfg_ki_in <= cfg_data_in;
                WORD_STEP_LOW:     cfg_local_step_in[31:0] <= cfg_data_in;
                WORD_STEP_HIGH:    cfg_local_step_in[55:32] <= cfg_data_in[23:0];
                WORD_TRIM_SHIFT:   cfg_trim_shift_in <= cfg_data_in[4:0];
                WORD_STEP_LIMIT:   cfg_step_limit_in <= cfg_data_in;
                WORD_RELOCK_LIMIT: cfg_relock_limit_in <= cfg_data_in;
                WORD_PORT_ENABLE:  cfg_port_enable_in <= cfg_data_in[3:0];
                WORD_ALLOWANCE_0:  cfg_allowance_in[31:0] <= cfg_data_in;
                WORD_ALLOWANCE_1:  cfg_allowance_in[63:32] <= cfg_data_in;
                WORD_ALLOWANCE_2:  cfg_allowance_in[95:64] <= cfg_data_in;
                WORD_ALLOWANCE_3:  cfg_allowance_in[127:96] <= cfg_data_in;
                default: begin
                end
            endcase
        end
    end

    // Hold the configuration
    // A clear in the same cycle as a new configuration wins, so the core
    // never keeps a configuration that the register file has dropped.
    reg         configured;
    reg [3:0]   port_enable;
    reg [31:0]  gain_proportional;
    reg [31:0]  gain_integral;
    reg [55:0]  local_step;
    reg [4:0]   trim_shift;
    reg [127:0] allowance;
    reg [31:0]  step_limit;
    reg [31:0]  relock_limit;

    always @(posedge clk_core) begin
        if (rst) begin
            configured <= 1'b0;
            port_enable <= 4'd0;
        end else if (cfg_clear_in) begin
            configured <= 1'b0;
        end else if (cfg_valid_in) begin
            configured <= 1'b1;
            port_enable <= cfg_port_enable_in;
        end
    end

    wire config_clk;

    clock_gate u_config_gate (
        .clk         (clk_core),
        .enable      (cfg_valid_in),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        gain_proportional <= cfg_kp_in;
        gain_integral <= cfg_ki_in;
        local_step <= cfg_local_step_in;
        trim_shift <= cfg_trim_shift_in;
        allowance <= cfg_allowance_in;
        step_limit <= cfg_step_limit_in;
        relock_limit <= cfg_relock_limit_in;
    end

    // Register the sync sample, the credits, the time out and the status select
    reg        sync_valid_in;
    reg [1:0]  sync_port_in;
    reg [63:0] sync_local_in;
    reg [63:0] sync_master_in;
    reg [3:0]  leaf_credit_in;
    reg [63:0] merged_time_in;
    reg        merged_time_valid_in;
    reg [1:0]  status_port_in;
    reg        status_capture_in;
    reg [2:0]  status_word_in;

    always @(posedge clk_core) begin
        if (rst) begin
            sync_valid_in <= 1'b0;
            leaf_credit_in <= 4'd0;
            merged_time_valid_in <= 1'b0;
            status_capture_in <= 1'b0;
        end else begin
            sync_valid_in <= sync_valid;
            leaf_credit_in <= leaf_credit;
            merged_time_valid_in <= merged_time_valid;
            status_capture_in <= status_capture;
        end
        status_word_in <= status_word;
        sync_port_in <= sync_port;
        sync_local_in <= sync_local_time;
        sync_master_in <= sync_master_time;
        merged_time_in <= merged_time;
        status_port_in <= status_port;
    end

    // Connect the pipeline
    wire [3:0]   record_valid;
    wire [447:0] record;
    wire [3:0]   record_take;
    wire [3:0]   accepted;
    wire [3:0]   late;
    wire [3:0]   absent;
    wire [31:0]  free_entries;
    wire [3:0]   holds_records;
    wire [255:0] estimate;
    wire [255:0] trim_base;
    wire [255:0] offset;
    wire [255:0] anchor;
    wire [127:0] rate;
    wire [3:0]   locked;
    wire [3:0]   arrival;
    wire [3:0]   rejoin;
    wire [3:0]   trim_valid;
    wire [55:0]  trim_step;
    wire [111:0] write_record;
    wire [255:0] bound;
    wire [3:0]   bound_valid;
    wire [63:0]  raise_time;
    wire [3:0]   record_pending;
    wire [3:0]   mark_stale;
    wire [3:0]   behind;

    wire [3:0] taking_part = {4{configured}} & port_enable & locked;
    wire [3:0] record_resolved = accepted | late | absent;

    // Port intake and local-time estimates
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            normalizer_intake u_intake (
                .clk             (clk_core),
                .rst             (rst),
                .scan_en         (scan_en),
                .configured      (configured),
                .cap_valid       (cap_valid[p]),
                .cap_ready       (cap_ready[p]),
                .cap_timestamp   (cap_timestamp[64*p +: 64]),
                .cap_descriptor  (cap_descriptor[48*p +: 48]),
                .head_valid      (record_valid[p]),
                .head_record     (record[112*p +: 112]),
                .head_take       (record_take[p]),
                .record_resolved (record_resolved[p]),
                .free_entries    (free_entries[8*p +: 8])
            );

            normalizer_estimate u_estimate (
                .clk           (clk_core),
                .scan_en       (scan_en),
                .locked        (locked[p]),
                .local_step    (local_step),
                .raise_valid   (accepted[p]),
                .raise_time    (raise_time),
                .arrival_valid (arrival[p]),
                .arrival_time  (sync_local_in),
                .trim_valid    (trim_valid[p]),
                .trim_step     (trim_step),
                .estimate      (estimate[64*p +: 64]),
                .trim_base     (trim_base[64*p +: 64])
            );
        end
    endgenerate

    // Slot frame and multiply-add
    wire         servo_valid;
    wire [2:0]   servo_kind;
    wire [1:0]   servo_port;
    wire [63:0]  servo_time;
    wire [63:0]  servo_anchor;
    wire [31:0]  servo_multiplier;
    wire         servo_grant;
    wire         operation_valid;
    wire [2:0]   operation_kind;
    wire [1:0]   operation_port;
    wire [63:0]  operation_time;
    wire [63:0]  operation_anchor;
    wire [63:0]  operation_offset;
    wire [31:0]  operation_multiplier;
    wire [31:0]  operation_allowance;
    wire [47:0]  operation_descriptor;
    wire         result_valid;
    wire [2:0]   result_kind;
    wire [1:0]   result_port;
    wire [63:0]  result_time;
    wire [63:0]  result_local;
    wire [47:0]  result_descriptor;

    normalizer_slot_frame u_slot_frame (
        .clk                  (clk_core),
        .rst                  (rst),
        .estimate             (estimate),
        .offset               (offset),
        .anchor               (anchor),
        .rate                 (rate),
        .allowance            (allowance),
        .record_valid         (record_valid),
        .record               (record),
        .record_take          (record_take),
        .servo_valid          (servo_valid),
        .servo_kind           (servo_kind),
        .servo_port           (servo_port),
        .servo_time           (servo_time),
        .servo_anchor         (servo_anchor),
        .servo_multiplier     (servo_multiplier),
        .servo_grant          (servo_grant),
        .operation_valid      (operation_valid),
        .operation_kind       (operation_kind),
        .operation_port       (operation_port),
        .operation_time       (operation_time),
        .operation_anchor     (operation_anchor),
        .operation_offset     (operation_offset),
        .operation_multiplier (operation_multiplier),
        .operation_allowance  (operation_allowance),
        .operation_descriptor (operation_descriptor)
    );

    normalizer_multiply_add u_multiply_add (
        .clk                  (clk_core),
        .rst                  (rst),
        .operation_valid      (operation_valid),
        .operation_kind       (operation_kind),
        .operation_port       (operation_port),
        .operation_time       (operation_time),
        .operation_anchor     (operation_anchor),
        .operation_offset     (operation_offset),
        .operation_multiplier (operation_multiplier),
        .operation_allowance  (operation_allowance),
        .operation_descriptor (operation_descriptor),
        .result_valid         (result_valid),
        .result_kind          (result_kind),
        .result_port          (result_port),
        .result_time          (result_time),
        .result_local         (result_local),
        .result_descriptor    (result_descriptor)
    );

    // Servo
    normalizer_servo u_servo (
        .clk                (clk_core),
        .rst                (rst),
        .scan_en            (scan_en),
        .configured         (configured),
        .port_enable        (port_enable),
        .gain_proportional  (gain_proportional),
        .gain_integral      (gain_integral),
        .step_limit         (step_limit),
        .relock_limit       (relock_limit),
        .trim_shift         (trim_shift),
        .sample_valid       (sync_valid_in),
        .sample_port        (sync_port_in),
        .sample_local       (sync_local_in),
        .sample_master      (sync_master_in),
        .request_valid      (servo_valid),
        .request_kind       (servo_kind),
        .request_port       (servo_port),
        .request_time       (servo_time),
        .request_anchor     (servo_anchor),
        .request_multiplier (servo_multiplier),
        .request_grant      (servo_grant),
        .result_valid       (result_valid),
        .result_kind        (result_kind),
        .result_time        (result_time),
        .trim_base          (trim_base),
        .offset             (offset),
        .anchor             (anchor),
        .rate               (rate),
        .locked             (locked),
        .arrival            (arrival),
        .rejoin               (rejoin),
        .trim_valid         (trim_valid),
        .trim_step          (trim_step),
        .sample_taken       (event_sync_taken),
        .sample_dropped     (event_sync_dropped)
    );

    // Late check and bounds
    normalizer_late_check u_late_check (
        .clk               (clk_core),
        .rst               (rst),
        .scan_en           (scan_en),
        .taking_part       (taking_part),
        .rejoin              (rejoin),
        .result_valid      (result_valid),
        .result_kind       (result_kind),
        .result_port       (result_port),
        .result_time       (result_time),
        .result_local      (result_local),
        .result_descriptor (result_descriptor),
        .holds_records     (holds_records),
        .merged_time       (merged_time_in),
        .merged_time_valid (merged_time_valid_in),
        .allowance         (allowance),
        .relock_limit      (relock_limit),
        .write_record      (write_record),
        .accepted          (accepted),
        .late              (late),
        .absent            (absent),
        .bound             (bound),
        .bound_valid       (bound_valid),
        .raise_time        (raise_time),
        .record_pending    (record_pending),
        .mark_stale        (mark_stale),
        .behind            (behind)
    );

    assign event_accepted = accepted;
    assign event_late = late;
    assign event_absent = absent;

    // Skew FIFOs and leaf ports
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : leaf
            wire         head_valid;
            wire [111:0] head_record;
            wire         head_stale;
            wire         head_pop;

            normalizer_skew_fifo u_skew_fifo (
                .clk           (clk_core),
                .rst           (rst),
                .scan_en       (scan_en),
                .write_valid   (accepted[q]),
                .write_record  (write_record),
                .mark_stale    (mark_stale[q]),
                .free_entries  (free_entries[8*q +: 8]),
                .holds_records (holds_records[q]),
                .head_valid    (head_valid),
                .head_record   (head_record),
                .head_stale    (head_stale),
                .head_pop      (head_pop)
            );

            normalizer_leaf_port u_leaf_port (
                .clk             (clk_core),
                .rst             (rst),
                .absent          (!bound_valid[q] | behind[q]),
                .bound           (bound[64*q +: 64]),
                .record_pending  (record_pending[q]),
                .joined          (mark_stale[q]),
                .head_valid      (head_valid),
                .head_record     (head_record),
                .head_stale      (head_stale),
                .head_pop        (head_pop),
                .credit_return   (leaf_credit_in[q]),
                .leaf_valid      (leaf_valid[q]),
                .leaf_absent     (leaf_absent[q]),
                .leaf_key        (leaf_key[64*q +: 64]),
                .leaf_descriptor (leaf_descriptor[48*q +: 48]),
                .leaf_discard    (leaf_discard[q])
            );
        end
    endgenerate

    // Hold the selected port's servo state for a snapshot
    reg [31:0] held_rate;
    reg [63:0] held_offset;
    reg [63:0] held_anchor;

    always @(posedge clk_core) begin
        if (rst) begin
            held_rate <= 32'd0;
            held_offset <= 64'd0;
            held_anchor <= 64'd0;
            status_locked <= 1'b0;
        end else if (status_capture_in) begin
            held_rate <= rate[32*status_port_in +: 32];
            held_offset <= offset[64*status_port_in +: 64];
            held_anchor <= anchor[64*status_port_in +: 64];
            status_locked <= locked[status_port_in];
        end
    end

    // Read the held state one word at a time
    always @(posedge clk_core) begin
        if (rst) begin
            status_data <= 32'd0;
        end else begin
            case (status_word_in)
                3'd0:    status_data <= held_rate;
                3'd1:    status_data <= held_offset[31:0];
                3'd2:    status_data <= held_offset[63:32];
                3'd3:    status_data <= held_anchor[31:0];
                3'd4:    status_data <= held_anchor[63:32];
                default: status_data <= 32'd0;
            endcase
        end
    end

    // Tie off scan outputs until scan insertion stitches the chains
    assign scan_out = 4'd0;

    // Check the bound budget
    // A bound slot recurs every six cycles, so a bound that reaches leaf_key
    // seven cycles after its estimate was sampled keeps that estimate at most
    // twelve cycles old. The check runs two cycles after the bound leaves the
    // multiply-add.
    localparam [2:0] KIND_BOUND = 3'd1;

    wire [3:0] bound_result = {4{result_valid & (result_kind == KIND_BOUND)}} & (4'b0001 << result_port);

    reg [255:0] check_bound;
    reg [3:0]   check_next;
    reg [3:0]   check_due;
    reg [15:0]  quiet;

    always @(posedge clk_core) begin : budget_track
        integer k;

        if (rst) begin
            check_next <= 4'd0;
            check_due <= 4'd0;
            quiet <= 16'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (record_pending[k] | !bound_valid[k]) begin
                    quiet[4*k +: 4] <= 4'd0;
                end else if (quiet[4*k +: 4] != 4'd15) begin
                    quiet[4*k +: 4] <= quiet[4*k +: 4] + 4'd1;
                end
                check_next[k] <= bound_result[k];
                check_due[k] <= check_next[k];
                if (bound_result[k]) begin
                    check_bound[64*k +: 64] <= result_time;
                end
            end
        end
    end

    wire [255:0] key_margin;

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : budget
            assign key_margin[64*m +: 64] = leaf_key[64*m +: 64] - check_bound[64*m +: 64];

            always @(posedge clk_core) begin
                // Check only once the raw reset is high and the tracking
                // registers have been cleared, so a random start state is
                // not judged.
                if (rst_core_n & !rst & check_due[m] & (quiet[4*m +: 4] >= 4'd3)) begin
                    assert (!key_margin[64*m + 63]);
                end
            end
        end
    endgenerate

endmodule

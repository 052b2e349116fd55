// Normalizer unit testbench

`timescale 1ns/1ps

module normalizer_unit_tb;

    localparam [63:0] UNIT_STEP_INTEGER = 64'd69905;
    localparam [31:0] UNIT_STEP_FRACTION = 32'h1111_1111;
    localparam [31:0] ALLOWANCE = 32'h0100_0000;
    localparam [31:0] ALLOWANCE_STEP = 32'h0020_0000;

    // A bound is computed once in six cycles, so two readings at the same
    // allowance can differ by up to six steps (about 0x6_6666 units).
    localparam [63:0] BOUND_TOLERANCE = 64'h0008_0000;
    localparam QUEUE = 512;

    reg clk_core = 1'b0;
    reg rst_core_n = 1'b0;

    always #0.53333 clk_core = !clk_core;

    reg  [3:0]   cap_valid = 4'd0;
    wire [3:0]   cap_ready;
    reg  [255:0] cap_timestamp = 256'd0;
    reg  [191:0] cap_descriptor = 192'd0;
    reg          sync_valid = 1'b0;
    reg  [1:0]   sync_port = 2'd0;
    reg  [63:0]  sync_local_time = 64'd0;
    reg  [63:0]  sync_master_time = 64'd0;
    reg          cfg_valid = 1'b0;
    reg          cfg_clear = 1'b0;
    reg          cfg_write = 1'b0;
    reg  [3:0]   cfg_address = 4'd0;
    reg  [31:0]  cfg_data = 32'd0;
    wire [3:0]   leaf_valid;
    wire [3:0]   leaf_absent;
    wire [255:0] leaf_key;
    wire [191:0] leaf_descriptor;
    reg  [3:0]   leaf_credit = 4'd0;
    wire [3:0]   leaf_discard;
    wire [3:0]   event_accepted;
    wire [3:0]   event_late;
    wire [3:0]   event_absent;
    wire         event_sync_taken;
    wire         event_sync_dropped;
    reg  [1:0]   status_port = 2'd0;
    reg          status_capture = 1'b0;
    reg  [2:0]   status_word = 3'd0;
    wire [31:0]  status_data;
    wire         status_locked;
    wire [3:0]   scan_out;

    normalizer dut (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .cap_valid          (cap_valid),
        .cap_ready          (cap_ready),
        .cap_timestamp      (cap_timestamp),
        .cap_descriptor     (cap_descriptor),
        .sync_valid         (sync_valid),
        .sync_port          (sync_port),
        .sync_local_time    (sync_local_time),
        .sync_master_time   (sync_master_time),
        .cfg_valid          (cfg_valid),
        .cfg_clear          (cfg_clear),
        .cfg_write          (cfg_write),
        .cfg_address        (cfg_address),
        .cfg_data           (cfg_data),
        .leaf_valid         (leaf_valid),
        .leaf_absent        (leaf_absent),
        .leaf_key           (leaf_key),
        .leaf_descriptor    (leaf_descriptor),
        .leaf_credit        (leaf_credit),
        .leaf_discard       (leaf_discard),
        .merged_time        (64'd0),
        .merged_time_valid  (1'b0),
        .event_accepted     (event_accepted),
        .event_late         (event_late),
        .event_absent       (event_absent),
        .event_sync_taken   (event_sync_taken),
        .event_sync_dropped (event_sync_dropped),
        .status_port        (status_port),
        .status_capture     (status_capture),
        .status_word        (status_word),
        .status_data        (status_data),
        .status_locked      (status_locked),
        .scan_en            (1'b0),
        .scan_in            (4'd0),
        .scan_out           (scan_out)
    );

    // Configuration that the bench writes, word by word
    localparam [3:0] WORD_KP = 4'd0;
    localparam [3:0] WORD_KI = 4'd1;
    localparam [3:0] WORD_STEP_LOW = 4'd2;
    localparam [3:0] WORD_STEP_HIGH = 4'd3;
    localparam [3:0] WORD_TRIM_SHIFT = 4'd4;
    localparam [3:0] WORD_STEP_LIMIT = 4'd5;
    localparam [3:0] WORD_RELOCK_LIMIT = 4'd6;
    localparam [3:0] WORD_PORT_ENABLE = 4'd7;
    localparam [3:0] WORD_ALLOWANCE = 4'd8;

    reg [31:0]  config_kp = 32'd0;
    reg [31:0]  config_ki = 32'd0;
    reg [55:0]  config_local_step = {UNIT_STEP_INTEGER[23:0], UNIT_STEP_FRACTION};
    reg [4:0]   config_trim_shift = 5'd20;
    reg [127:0] config_allowance = {4{ALLOWANCE}};
    reg [31:0]  config_step_limit = 32'h0010_0000;
    reg [31:0]  config_relock_limit = 32'hFFFF_FFFF;
    reg [3:0]   config_port_enable = 4'b0111;

    // Servo state of one port as the status words return it
    reg [31:0] captured_rate = 32'd0;
    reg [63:0] captured_offset = 64'd0;
    reg [63:0] captured_anchor = 64'd0;

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;

    task check;
        input       condition;
        input [8*64-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL cycle %0d: %0s", cycle, name);
            end
        end
    endtask

    // Reference conversion
    function [63:0] convert;
        input [63:0] local_time;
        input [63:0] offset;
        input [63:0] anchor;
        input [31:0] rate;
        reg signed [127:0] difference;
        reg signed [127:0] product;
        begin
            difference = $signed(local_time - anchor);
            product = difference * $signed({{96{rate[31]}}, rate});
            convert = local_time + offset + product[103:40];
        end
    endfunction

    function near;
        input [63:0] value;
        input [63:0] target;
        reg   [63:0] difference;
        begin
            difference = value - target;
            near = ($signed(difference) < $signed(BOUND_TOLERANCE)) && ($signed(difference) > -$signed(BOUND_TOLERANCE));
        end
    endfunction

    function [31:0] state_word;
        input [2:0]  word;
        input [31:0] rate;
        input [63:0] offset;
        input [63:0] anchor;
        begin
            case (word)
                3'd0:    state_word = rate;
                3'd1:    state_word = offset[31:0];
                3'd2:    state_word = offset[63:32];
                3'd3:    state_word = anchor[31:0];
                3'd4:    state_word = anchor[63:32];
                default: state_word = 32'd0;
            endcase
        end
    endfunction

    function earlier;
        input [63:0] first;
        input [63:0] second;
        reg [63:0] difference;
        begin
            difference = first - second;
            earlier = difference[63];
        end
    endfunction

    // Local clock of each port, with 32 fraction bits
    reg [95:0] local_clock [0:3];
    integer k;
    integer c;
    integer t;
    integer n;

    // Port 3 runs one unit per cycle fast, for the step trim
    localparam [95:0] PORT_STEP = {UNIT_STEP_INTEGER[31:0], UNIT_STEP_FRACTION};
    localparam [95:0] FAST_PORT_STEP = PORT_STEP + {64'd1, 32'd0};

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        for (c = 0; c < 4; c = c + 1) begin
            local_clock[c] <= local_clock[c] + ((c == 3) ? FAST_PORT_STEP : PORT_STEP);
        end
    end

    // Port state as read back, kept by the bench between updates
    reg [63:0] model_offset [0:3];
    reg [63:0] model_anchor [0:3];
    reg [31:0] model_rate [0:3];

    // Records sent, and records expected at the leaf
    reg [111:0] sent [0:3][0:QUEUE-1];
    integer     sent_head [0:3];
    integer     sent_tail [0:3];
    reg [111:0] expected [0:3][0:QUEUE-1];
    integer     expected_head [0:3];
    integer     expected_tail [0:3];
    integer     count_accepted [0:3];
    integer     count_late [0:3];
    integer     count_absent [0:3];
    integer     count_leaf [0:3];
    integer     count_taken = 0;
    integer     count_dropped = 0;
    integer     leaf_errors = 0;
    integer     bound_errors = 0;
    reg [63:0]  last_key [0:3];
    reg [3:0]   last_key_valid = 4'd0;
    reg [3:0]   join_window = 4'd0;
    reg [111:0] front;

    // Score every transfer and every event
    always @(posedge clk_core) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (cap_valid[k] & cap_ready[k]) begin
                sent[k][sent_tail[k] % QUEUE] = {cap_timestamp[64*k +: 64], cap_descriptor[48*k +: 48]};
                sent_tail[k] = sent_tail[k] + 1;
            end
            if (event_accepted[k] | event_late[k] | event_absent[k]) begin
                if (sent_head[k] == sent_tail[k]) begin
                    leaf_errors = leaf_errors + 1;
                    $display("FAIL cycle %0d: event on port %0d with no record sent", cycle, k);
                end else begin
                    front = sent[k][sent_head[k] % QUEUE];
                    sent_head[k] = sent_head[k] + 1;
                    if (event_accepted[k]) begin
                        expected[k][expected_tail[k] % QUEUE] = {convert(front[111:48], model_offset[k], model_anchor[k], model_rate[k]), front[47:0]};
                        expected_tail[k] = expected_tail[k] + 1;
                    end
                end
            end
            count_accepted[k] = count_accepted[k] + (event_accepted[k] === 1'b1);
            count_late[k] = count_late[k] + (event_late[k] === 1'b1);
            count_absent[k] = count_absent[k] + (event_absent[k] === 1'b1);
            if ((event_accepted[k] + event_late[k] + event_absent[k]) > 1) begin
                leaf_errors = leaf_errors + 1;
                $display("FAIL cycle %0d: two events for one record on port %0d", cycle, k);
            end
            if (leaf_valid[k]) begin
                count_leaf[k] = count_leaf[k] + 1;
                if (expected_head[k] == expected_tail[k]) begin
                    leaf_errors = leaf_errors + 1;
                    $display("FAIL cycle %0d: unexpected leaf record on port %0d", cycle, k);
                end else begin
                    front = expected[k][expected_head[k] % QUEUE];
                    expected_head[k] = expected_head[k] + 1;
                    if ({leaf_key[64*k +: 64], leaf_descriptor[48*k +: 48]} !== front) begin
                        leaf_errors = leaf_errors + 1;
                        $display("FAIL cycle %0d: port %0d leaf %h %h, expected %h %h", cycle, k,
                                 leaf_key[64*k +: 64], leaf_descriptor[48*k +: 48], front[111:48], front[47:0]);
                    end
                end
            end
            if (leaf_valid[k] & leaf_absent[k]) begin
                bound_errors = bound_errors + 1;
                $display("FAIL cycle %0d: port %0d sends valid and absent", cycle, k);
            end
            if (leaf_absent[k] | join_window[k]) begin
                last_key_valid[k] = 1'b0;
            end else begin
                if (last_key_valid[k] & earlier(leaf_key[64*k +: 64], last_key[k])) begin
                    bound_errors = bound_errors + 1;
                    $display("FAIL cycle %0d: port %0d key fell from %h to %h", cycle, k, last_key[k], leaf_key[64*k +: 64]);
                end
                last_key[k] = leaf_key[64*k +: 64];
                last_key_valid[k] = 1'b1;
            end
        end
        count_taken = count_taken + (event_sync_taken === 1'b1);
        count_dropped = count_dropped + (event_sync_dropped === 1'b1);
    end

    // Flag an unknown control output once reset has acted
    integer unknown_outputs = 0;

    always @(posedge clk_core) begin
        if (cycle > 8 && (^{cap_ready, leaf_valid, leaf_absent, event_accepted, event_late, event_absent,
                            event_sync_taken, event_sync_dropped, status_locked}) === 1'bx) begin
            unknown_outputs = unknown_outputs + 1;
        end
    end

    // Return each leaf credit two cycles after its record
    reg [3:0] credit_delay = 4'd0;

    always @(posedge clk_core) begin
        credit_delay <= leaf_valid;
        leaf_credit <= credit_delay;
    end

    // Record traffic: each enabled source sends near its local clock
    reg [3:0] traffic = 4'd0;
    reg [3:0] send_late = 4'd0;
    reg       flood = 1'b0;
    integer   gap [0:3];
    integer   serial = 0;

    always @(posedge clk_core) begin
        for (t = 0; t < 4; t = t + 1) begin
            if (cap_valid[t] & cap_ready[t]) begin
                cap_valid[t] <= 1'b0;
                gap[t] <= flood ? 0 : $unsigned($random) % 24;
            end else if (!cap_valid[t] & traffic[t]) begin
                if (gap[t] > 0) begin
                    gap[t] <= gap[t] - 1;
                end else begin
                    cap_valid[t] <= 1'b1;
                    serial = serial + 1;
                    cap_descriptor[48*t +: 48] <= {t[7:0], 8'hD5, serial[31:0]};
                    if (send_late[t]) begin
                        cap_timestamp[64*t +: 64] <= local_clock[t][95:32] - {ALLOWANCE, 4'd0};
                        send_late[t] <= 1'b0;
                    end else begin
                        cap_timestamp[64*t +: 64] <= local_clock[t][95:32] - ($unsigned($random) % 4096);
                    end
                end
            end
        end
    end

    // Read one held status word
    // The word select and the data are both registered, so the word
    // returns two edges after it is selected.
    task read_word;
        input  [2:0]  word;
        output [31:0] data;
        begin
            status_word = word;
            repeat (2) @(negedge clk_core);
            data = status_data;
        end
    endtask

    // Capture one port's servo state and read its five words
    task capture_status;
        input [1:0] port;
        begin
            @(negedge clk_core);
            status_port = port;
            status_capture = 1'b1;
            @(negedge clk_core);
            status_capture = 1'b0;
            read_word(3'd0, captured_rate);
            read_word(3'd1, captured_offset[31:0]);
            read_word(3'd2, captured_offset[63:32]);
            read_word(3'd3, captured_anchor[31:0]);
            read_word(3'd4, captured_anchor[63:32]);
        end
    endtask

    // Read one port's servo state into the model
    task read_state;
        input [1:0] port;
        begin
            capture_status(port);
            model_offset[port] = captured_offset;
            model_anchor[port] = captured_anchor;
            model_rate[port] = captured_rate;
        end
    endtask

    task send_sample;
        input [1:0]  port;
        input [63:0] local_time;
        input [63:0] master_time;
        begin
            @(negedge clk_core);
            sync_valid = 1'b1;
            sync_port = port;
            sync_local_time = local_time;
            sync_master_time = master_time;
            @(negedge clk_core);
            sync_valid = 1'b0;
        end
    endtask

    // Write one configuration word, one per cycle when called back to back
    task write_word;
        input [3:0]  address;
        input [31:0] data;
        begin
            @(negedge clk_core);
            cfg_write = 1'b1;
            cfg_address = address;
            cfg_data = data;
        end
    endtask

    task stop_writing;
        begin
            @(negedge clk_core);
            cfg_write = 1'b0;
        end
    endtask

    // Strobe cfg_valid in the cycle after the last word
    task apply;
        begin
            @(negedge clk_core);
            cfg_write = 1'b0;
            cfg_valid = 1'b1;
            @(negedge clk_core);
            cfg_valid = 1'b0;
            repeat (4) @(negedge clk_core);
        end
    endtask

    // Write every word and apply them
    // The unused high bits are filled to show that they are ignored.
    task configure;
        integer word;
        begin
            write_word(WORD_KP, config_kp);
            write_word(WORD_KI, config_ki);
            write_word(WORD_STEP_LOW, config_local_step[31:0]);
            write_word(WORD_STEP_HIGH, {8'hA5, config_local_step[55:32]});
            write_word(WORD_TRIM_SHIFT, {27'h5A5_A5A5, config_trim_shift});
            write_word(WORD_STEP_LIMIT, config_step_limit);
            write_word(WORD_RELOCK_LIMIT, config_relock_limit);
            write_word(WORD_PORT_ENABLE, {28'hA5A_5A5A, config_port_enable});
            for (word = 0; word < 4; word = word + 1) begin
                write_word(WORD_ALLOWANCE + word, config_allowance[32*word +: 32]);
            end
            apply;
        end
    endtask

    // Measure how far each port's bound lies behind its converted local clock
    reg [63:0] lag [0:3];

    task measure_lag;
        integer which;
        begin
            @(negedge clk_core);
            for (which = 0; which < 4; which = which + 1) begin
                lag[which] = convert(local_clock[which][95:32], model_offset[which], model_anchor[which], model_rate[which])
                           - leaf_key[64*which +: 64];
            end
        end
    endtask

    // Stop traffic and let every record reach its leaf
    task drain;
        begin
            traffic = 4'd0;
            repeat (60) @(negedge clk_core);
        end
    endtask

    // Serve one sample with traffic stopped and return the new state
    task serve;
        input [1:0]  port;
        input [63:0] local_time;
        input [63:0] master_time;
        begin
            drain;
            send_sample(port, local_time, master_time);
            repeat (60) @(negedge clk_core);
            read_state(port);
        end
    endtask

    reg [63:0] before_offset;
    reg [63:0] before_anchor;
    reg [31:0] before_rate;
    reg [63:0] sample_local;
    reg [63:0] sample_master;
    reg [63:0] converted;
    reg [63:0] error;
    reg [63:0] step;
    reg [31:0] value;
    reg [63:0] lag_before [0:3];
    reg [63:0] lag_staged [0:3];
    integer    word;
    integer    ready_seen;
    integer    before_count;
    integer    latency;
    integer    port;

    task remember;
        input [1:0] which;
        begin
            before_offset = model_offset[which];
            before_anchor = model_anchor[which];
            before_rate = model_rate[which];
        end
    endtask

    // Serve a sample taken as it is sent, with a given error against the model
    // The port's previous sample must have been sent the same way, because
    // a sample of a different age moves the step trim.
    task serve_fresh;
        input [1:0]  which;
        input [63:0] sample_error;
        begin
            drain;
            remember(which);
            sample_local = local_clock[which][95:32];
            converted = convert(sample_local, before_offset, before_anchor, before_rate);
            send_sample(which, sample_local, converted + sample_error);
            repeat (60) @(negedge clk_core);
            read_state(which);
        end
    endtask

    // Scenario
    initial begin
        for (n = 0; n < 4; n = n + 1) begin
            local_clock[n] = 96'd0;
            sent_head[n] = 0;
            sent_tail[n] = 0;
            expected_head[n] = 0;
            expected_tail[n] = 0;
            count_accepted[n] = 0;
            count_late[n] = 0;
            count_absent[n] = 0;
            count_leaf[n] = 0;
            gap[n] = 0;
            model_offset[n] = 64'd0;
            model_anchor[n] = 64'd0;
            model_rate[n] = 32'd0;
        end
        local_clock[0] = {64'h0000_1234_5678_0000, 32'd0};
        local_clock[1] = {64'h0123_4567_89AB_0000, 32'd0};
        local_clock[2] = {64'hFFFF_FFFF_F780_0000, 32'd0};
        local_clock[3] = {64'h0000_0000_0100_0000, 32'd0};

        $display("reset and no configuration");
        repeat (30) @(negedge clk_core);
        rst_core_n = 1'b1;
        cap_valid = 4'b1111;
        ready_seen = 0;
        send_sample(2'd0, 64'd100, 64'd200);
        repeat (40) begin
            @(negedge clk_core);
            ready_seen = ready_seen | (cap_ready != 4'd0);
        end
        check(ready_seen == 0, "cap_ready low before configuration");
        check(count_taken == 0, "sample ignored before configuration");
        check(leaf_absent == 4'b1111, "every port absent before configuration");
        capture_status(2'd0);
        check(status_locked == 1'b0 && captured_offset == 64'd0, "status reset");
        cap_valid = 4'd0;

        $display("configuration");
        configure;
        check(cap_ready == 4'b1111, "cap_ready high after configuration");

        $display("acquisition");
        for (port = 0; port < 3; port = port + 1) begin
            sample_local = local_clock[port][95:32];
            sample_master = sample_local + 64'h0000_0100_0000_0000 * (port + 1) + 64'h0000_0000_0000_ABCD;
            if (port == 2) begin
                sample_master = 64'hFFFF_FFFF_FFFF_0000;
            end
            serve(port, sample_local, sample_master);
            check(model_offset[port] == sample_master - sample_local, "acquisition offset");
            check(model_anchor[port] == sample_local, "acquisition anchor");
            check(model_rate[port] == 32'd0, "acquisition keeps rate");
            check(status_locked == 1'b1, "acquisition locks");
        end
        check(count_taken == 3, "three samples taken");

        $display("rate from the integral term");
        config_kp = 32'd0;
        config_ki = 32'h4000_0000;
        configure;
        check(cap_ready == 4'b1111, "reconfiguration keeps ports ready");
        for (port = 0; port < 3; port = port + 1) begin
            remember(port);
            sample_local = local_clock[port][95:32];
            converted = convert(sample_local, before_offset, before_anchor, before_rate);
            error = (port == 0) ? -64'd2000000000 : (port == 1) ? 64'd1200000000 : -64'd4;
            sample_master = converted + error;
            serve(port, sample_local, sample_master);
            check(model_rate[port] == ((port == 0) ? -32'd500000000 : (port == 1) ? 32'd300000000 : -32'd1), "rate takes (e * KI) >>> 32");
            check(model_anchor[port] == sample_local, "tracking anchor");
            check(model_offset[port] == converted - sample_local, "tracking offset with KP of zero");
        end

        $display("status words held until the next capture");
        capture_status(2'd3);
        check(status_locked == 1'b0 && captured_rate == 32'd0 && captured_offset == 64'd0 && captured_anchor == 64'd0,
              "disabled port reads zero and unlocked");
        status_word = 3'd4;
        repeat (2) @(negedge clk_core);
        status_port = 2'd0;
        status_capture = 1'b1;
        @(negedge clk_core);
        status_capture = 1'b0;
        check(status_locked == 1'b0 && status_data == 32'd0, "strobe still in its input register");
        @(negedge clk_core);
        check(status_locked == 1'b1 && status_data == 32'd0, "state held one cycle after the strobe is registered");
        @(negedge clk_core);
        check(status_data == model_anchor[0][63:32], "held word returned one cycle after the hold");
        for (word = 0; word < 8; word = word + 1) begin
            read_word(word, value);
            check(value == state_word(word, model_rate[0], model_offset[0], model_anchor[0]), "status word returns the held value");
        end

        // Move the live state and read the held words while it changes
        remember(0);
        sample_local = local_clock[0][95:32];
        converted = convert(sample_local, before_offset, before_anchor, before_rate);

        // Keep the sample as old as the one before it, so the step trim stays put
        repeat (60) @(negedge clk_core);
        send_sample(2'd0, sample_local, converted - 64'd400);
        for (n = 0; n < 6; n = n + 1) begin
            for (word = 0; word < 5; word = word + 1) begin
                read_word(word, value);
                check(value == state_word(word, before_rate, before_offset, before_anchor), "held word kept while the servo runs");
            end
        end
        check(status_locked == 1'b1, "held lock bit kept while the servo runs");
        read_state(0);
        check(model_anchor[0] == sample_local, "next capture shows the new anchor");
        check(model_offset[0] == converted - sample_local, "next capture shows the new offset");
        check(model_rate[0] == before_rate - 32'd100, "next capture shows the new rate");

        $display("conversion of records, port 2 across the wrap, port 3 disabled");
        traffic = 4'b1111;
        repeat (3000) @(negedge clk_core);
        send_late[0] = 1'b1;
        before_count = count_late[0];
        repeat (400) @(negedge clk_core);
        drain;
        check(count_late[0] == before_count + 1, "late record dropped");
        check(count_absent[3] > 50, "disabled port records counted absent");
        check(count_accepted[3] == 0, "disabled port accepts nothing");
        for (port = 0; port < 3; port = port + 1) begin
            check(count_accepted[port] > 50, "records accepted");
            check(count_leaf[port] == count_accepted[port], "every accepted record reaches its leaf");
        end
        check(local_clock[2][95:32] < 64'h0000_0000_1000_0000, "port 2 local time wrapped");
        $display("records accepted %0d %0d %0d %0d, late %0d, absent %0d", count_accepted[0], count_accepted[1],
                 count_accepted[2], count_accepted[3], count_late[0] + count_late[1] + count_late[2] + count_late[3],
                 count_absent[0] + count_absent[1] + count_absent[2] + count_absent[3]);
        check(leaf_errors == 0, "leaf records match the reference conversion");

        $display("relock");
        remember(1);
        sample_local = local_clock[1][95:32];
        sample_master = convert(sample_local, before_offset, before_anchor, before_rate) - 64'h0000_0002_0000_0000;
        config_relock_limit = 32'h0400_0000;
        configure;
        join_window[1] = 1'b1;
        serve(1, sample_local, sample_master);
        check(model_offset[1] == sample_master - sample_local, "relock offset");
        check(model_anchor[1] == sample_local, "relock anchor");
        check(model_rate[1] == before_rate, "relock keeps rate");
        check(status_locked == 1'b1, "relock stays locked");
        join_window[1] = 1'b0;

        $display("backward step clamp");
        config_kp = 32'h7FFF_FFFF;
        config_ki = 32'd0;
        config_step_limit = 32'h0040_0000;
        configure;
        remember(0);
        sample_local = local_clock[0][95:32];
        converted = convert(sample_local, before_offset, before_anchor, before_rate);
        serve(0, sample_local, converted - 64'h0080_0000);
        check(model_offset[0] == converted - 64'h0010_0000 - sample_local, "step clamped to 2^20");
        config_step_limit = 32'd1000;
        configure;
        remember(0);
        sample_local = local_clock[0][95:32];
        converted = convert(sample_local, before_offset, before_anchor, before_rate);
        serve(0, sample_local, converted - 64'h0080_0000);
        check(model_offset[0] == converted - 64'd1000 - sample_local, "step clamped to STEP_LIMIT");
        remember(0);
        sample_local = local_clock[0][95:32];
        converted = convert(sample_local, before_offset, before_anchor, before_rate);
        serve(0, sample_local, converted + 64'h0080_0000);
        step = 64'h0080_0000 * 64'h7FFF_FFFF;
        check(model_offset[0] == converted + (step >> 32) - sample_local, "forward step not clamped");
        traffic = 4'b1111;
        repeat (600) @(negedge clk_core);

        $display("rate saturation");
        config_kp = 32'd0;
        config_ki = 32'h7FFF_FFFF;
        config_relock_limit = 32'hFFFF_FFFF;
        configure;
        for (port = 0; port < 4; port = port + 1) begin
            remember(1);
            sample_local = local_clock[1][95:32];
            converted = convert(sample_local, before_offset, before_anchor, before_rate);
            serve(1, sample_local, (port < 2) ? converted + 64'hFFFF_FFFF : converted - 64'hFFFF_FFFF);
            if (port == 1) begin
                check(model_rate[1] == 32'h7FFF_FFFF, "rate saturates high");
            end
        end
        check(model_rate[1] == 32'h8000_0001, "rate after two large negative errors");
        remember(1);
        sample_local = local_clock[1][95:32];
        converted = convert(sample_local, before_offset, before_anchor, before_rate);
        serve(1, sample_local, converted - 64'hFFFF_FFFF);
        check(model_rate[1] == 32'h8000_0000, "rate saturates low");

        $display("sample replacement and servo latency under load");
        config_ki = 32'd0;
        configure;
        flood = 1'b1;
        traffic = 4'b1010;
        repeat (200) @(negedge clk_core);
        before_count = count_dropped;
        remember(2);
        send_sample(2'd0, local_clock[0][95:32], convert(local_clock[0][95:32], model_offset[0], model_anchor[0], model_rate[0]));
        send_sample(2'd2, local_clock[2][95:32] - 64'd1000, 64'd0);
        sample_local = local_clock[2][95:32];
        send_sample(2'd2, sample_local, convert(sample_local, before_offset, before_anchor, before_rate));

        // Capture in every cycle to follow the live anchor
        status_port = 2'd2;
        status_word = 3'd3;
        status_capture = 1'b1;
        latency = 0;
        while (status_data != sample_local[31:0] && latency < 200) begin
            @(negedge clk_core);
            latency = latency + 1;
        end
        status_capture = 1'b0;
        $display("sample to status anchor: %0d cycles", latency);
        check(count_dropped == before_count + 1, "replaced sample counted as dropped");
        capture_status(2'd2);
        check(captured_anchor == sample_local, "newer sample served");
        check(latency <= 80, "replacement served after the sample ahead of it");
        drain;
        read_state(0);
        read_state(2);
        traffic = 4'b1101;
        repeat (300) @(negedge clk_core);
        sample_local = local_clock[1][95:32];
        send_sample(2'd1, sample_local, convert(sample_local, model_offset[1], model_anchor[1], model_rate[1]));
        status_port = 2'd1;
        status_word = 3'd3;
        status_capture = 1'b1;
        latency = 0;
        while (status_data != sample_local[31:0] && latency < 200) begin
            @(negedge clk_core);
            latency = latency + 1;
        end
        status_capture = 1'b0;
        $display("sample alone to status anchor: %0d cycles", latency);
        check(latency <= 42, "sample served within 40 cycles under record load");
        drain;
        flood = 1'b0;
        read_state(1);
        check(leaf_errors == 0, "leaf records still match");

        $display("estimate raised by a record ahead of it");
        drain;
        read_state(0);
        @(negedge clk_core);
        sample_local = local_clock[0][95:32] + {ALLOWANCE, 4'd0};
        cap_timestamp[63:0] = sample_local;
        cap_descriptor[47:0] = 48'h00EE_0000_0001;
        cap_valid[0] = 1'b1;
        @(negedge clk_core);
        while (!cap_ready[0]) begin
            @(negedge clk_core);
        end
        @(negedge clk_core);
        cap_valid[0] = 1'b0;
        converted = convert(sample_local, model_offset[0], model_anchor[0], model_rate[0]);
        repeat (400) @(negedge clk_core);
        check(leaf_absent[0] == 1'b0 && earlier(converted, leaf_key[63:0]), "bound moves past the record that raised the estimate");

        $display("step trim on a fast port clock");
        config_port_enable = 4'b1111;
        config_trim_shift = 5'd10;
        configure;
        sample_local = local_clock[3][95:32];
        serve(3, sample_local, sample_local + 64'h0000_0100_0000_0000);
        check(status_locked == 1'b1, "port 3 locks after it is enabled");
        latency = cycle;
        repeat (1000) @(negedge clk_core);
        sample_local = local_clock[3][95:32];
        serve(3, sample_local, convert(sample_local, model_offset[3], model_anchor[3], model_rate[3]));
        latency = cycle - latency;
        repeat (60) @(negedge clk_core);
        converted = leaf_key[255:192];
        repeat (1200) @(negedge clk_core);
        step = leaf_key[255:192] - converted;
        error = 64'd1200 * UNIT_STEP_INTEGER + ((64'd1200 * UNIT_STEP_FRACTION) >> 32) + (64'd1200 * latency) / 1024;
        $display("bound advanced %0d units in 1200 cycles, %0d with the trim expected", step, error);
        check(leaf_absent[3] == 1'b0 && step + 64'd60 > error && step < error + 64'd60, "step trimmed by (d << 32) >>> TRIM_SHIFT");

        $display("staged words wait for cfg_valid");
        drain;
        for (port = 0; port < 4; port = port + 1) begin
            read_state(port);
        end
        config_kp = 32'h4000_0000;
        config_ki = 32'h4000_0000;
        config_relock_limit = 32'h0000_1000;
        for (port = 0; port < 4; port = port + 1) begin
            config_allowance[32*port +: 32] = ALLOWANCE - ALLOWANCE_STEP * (port + 1);
        end
        write_word(WORD_KP, config_kp);
        write_word(WORD_KI, config_ki);
        write_word(WORD_RELOCK_LIMIT, config_relock_limit);
        for (port = 0; port < 4; port = port + 1) begin
            write_word(WORD_ALLOWANCE + port, config_allowance[32*port +: 32]);
        end
        stop_writing;

        // Serve a sample on the gains in use
        // The staged RELOCK_LIMIT would relock on this error and the staged
        // gains would move the rate.
        serve_fresh(2'd2, 64'h0001_0000);
        check(model_offset[2] == converted - sample_local && model_rate[2] == before_rate,
              "servo keeps its parameters while words are staged");

        // Compare the bounds before and after the strobe
        measure_lag;
        for (port = 0; port < 4; port = port + 1) begin
            lag_before[port] = lag[port];
        end
        repeat (100) @(negedge clk_core);
        measure_lag;
        check(cap_ready == 4'b1111 && leaf_absent == 4'd0, "ports unchanged while words are staged");
        for (port = 0; port < 4; port = port + 1) begin
            lag_staged[port] = lag[port];
            check(near(lag_staged[port], lag_before[port]), "bound keeps the allowance in use while words are staged");
        end
        apply;
        repeat (100) @(negedge clk_core);
        measure_lag;
        for (port = 0; port < 4; port = port + 1) begin
            $display("port %0d bound moved %0d units at cfg_valid", port, lag_staged[port] - lag[port]);
            check(near(lag_staged[port] - lag[port], ALLOWANCE_STEP * (port + 1)), "allowance word lands on its own port");
        end

        // Show that the gains and RELOCK_LIMIT came with the allowances
        join_window[2] = 1'b1;
        serve_fresh(2'd2, 64'h0001_0000);
        join_window[2] = 1'b0;
        check(model_offset[2] == converted + 64'h0001_0000 - sample_local && model_anchor[2] == sample_local,
              "RELOCK_LIMIT applied with the allowances");
        serve_fresh(2'd2, -64'd400);
        check(model_rate[2] == before_rate - 32'd100, "KI applied with the allowances");
        check(model_offset[2] == converted - 64'd100 - sample_local, "KP applied with the allowances");

        $display("port enable word");
        measure_lag;
        for (port = 0; port < 4; port = port + 1) begin
            lag_before[port] = lag[port];
        end
        config_port_enable = 4'b0101;
        write_word(WORD_PORT_ENABLE, {28'd0, config_port_enable});
        stop_writing;
        repeat (30) @(negedge clk_core);
        check(leaf_absent == 4'd0, "enable word waits for cfg_valid");
        apply;
        repeat (30) @(negedge clk_core);
        check(leaf_absent == 4'b1010, "cfg_valid applies the enable word");
        measure_lag;
        check(near(lag[0], lag_before[0]) && near(lag[2], lag_before[2]), "words not written again keep their values");

        $display("configuration dropped");
        capture_status(2'd0);
        check(status_locked == 1'b1, "port 0 locked before the clear");
        @(negedge clk_core);
        cfg_clear = 1'b1;
        @(negedge clk_core);
        cfg_clear = 1'b0;
        repeat (4) @(negedge clk_core);
        check(cap_ready == 4'd0, "cap_ready low after a clear");
        repeat (20) @(negedge clk_core);
        check(leaf_absent == 4'b1111, "ports absent after a clear");
        before_count = count_taken;
        send_sample(2'd0, 64'd5, 64'd6);
        repeat (20) @(negedge clk_core);
        check(count_taken == before_count, "sample ignored after a clear");
        check(status_locked == 1'b1, "held lock bit kept until the next capture");
        capture_status(2'd0);
        check(status_locked == 1'b0, "lock dropped with the configuration");

        $display("clear with cfg_valid");
        apply;
        check(cap_ready == 4'b1111, "cfg_valid alone configures again");
        @(negedge clk_core);
        cfg_valid = 1'b1;
        cfg_clear = 1'b1;
        @(negedge clk_core);
        cfg_valid = 1'b0;
        cfg_clear = 1'b0;
        repeat (4) @(negedge clk_core);
        check(cap_ready == 4'd0, "clear wins over cfg_valid in the same cycle");

        $display("core reset");
        configure;
        traffic = 4'b1111;
        repeat (100) @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (6) @(negedge clk_core);
        check(cap_ready == 4'd0, "cap_ready low within 6 cycles of reset");
        traffic = 4'd0;
        cap_valid = 4'd0;
        repeat (20) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (10) @(negedge clk_core);
        read_word(3'd1, captured_offset[31:0]);
        read_word(3'd2, captured_offset[63:32]);
        check(cap_ready == 4'd0 && captured_offset == 64'd0 && leaf_absent == 4'b1111, "state cleared by reset");
        capture_status(2'd0);
        check(status_locked == 1'b0 && captured_offset == 64'd0 && captured_anchor == 64'd0, "live state cleared by reset");

        check(bound_errors == 0, "bound and key never fall while a port takes part");
        check(unknown_outputs == 0, "no unknown control output after reset");
        $display("passed %0d, failed %0d", passed, failed);
        if (failed == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule

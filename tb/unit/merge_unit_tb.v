// Merge unit testbench

`timescale 1ns/1ps

module merge_unit_tb;

    parameter NODE_DEPTH = 2;
    parameter SEED = 1;

    localparam LEAF_DEPTH = 4;
    localparam PORTS = 16;
    localparam QUEUE = 512;
    localparam [63:0] ALLOWANCE = 64'd4000;

    reg           clk_core;
    reg           rst_core_n;
    reg  [15:0]   leaf_valid;
    reg  [15:0]   leaf_absent;
    reg  [1023:0] leaf_key;
    reg  [767:0]  leaf_descriptor;
    wire [15:0]   leaf_credit;
    wire          merged_valid;
    wire [3:0]    merged_port;
    wire [63:0]   merged_timestamp;
    wire [47:0]   merged_descriptor;
    wire          merged_discarded;
    wire [3:0]    scan_out;

    merge #(
        .NODE_DEPTH (NODE_DEPTH)
    ) dut (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .leaf_valid        (leaf_valid),
        .leaf_absent       (leaf_absent),
        .leaf_key          (leaf_key),
        .leaf_descriptor   (leaf_descriptor),
        .leaf_discard      (16'd0),
        .leaf_credit       (leaf_credit),
        .merged_valid      (merged_valid),
        .merged_port       (merged_port),
        .merged_timestamp  (merged_timestamp),
        .merged_descriptor (merged_descriptor),
        .merged_discarded  (merged_discarded),
        .scan_en           (1'b0),
        .scan_in           (4'b0000),
        .scan_out          (scan_out)
    );

    // Clock at 937.5 MHz
    initial clk_core = 1'b0;
    always #0.5333 clk_core = ~clk_core;

    // Normalizer side of each port
    reg  [63:0] backlog_time [0:PORTS*QUEUE-1];
    reg  [47:0] backlog_descriptor [0:PORTS*QUEUE-1];
    reg  [63:0] flight_time [0:PORTS*QUEUE-1];
    reg  [47:0] flight_descriptor [0:PORTS*QUEUE-1];
    integer     backlog_head [0:PORTS-1];
    integer     backlog_count [0:PORTS-1];
    integer     flight_head [0:PORTS-1];
    integer     flight_count [0:PORTS-1];
    integer     credits [0:PORTS-1];
    reg  [63:0] bound [0:PORTS-1];
    reg  [63:0] last_key [0:PORTS-1];
    reg         present [0:PORTS-1];
    integer     rate [0:PORTS-1];

    // Traffic settings of the running test
    reg  [63:0] now;
    integer     step;
    integer     lag;
    integer     tie_mask;
    integer     backlog_target;
    reg         generating;
    reg         checking;

    // Results
    reg  [63:0] high_sent;
    reg         any_sent;
    reg  [63:0] last_time;
    integer     last_port;
    reg         any_out;
    integer     outputs;
    integer     errors;
    integer     cycle;
    integer     seed;
    integer     port;
    integer     slot;
    integer     round;
    integer     first_out;
    integer     last_out;
    reg         frozen [0:PORTS-1];

    // Compare times by the sign of their difference
    function earlier;
        input [63:0] a;
        input [63:0] b;
        reg   [63:0] difference;
        begin
            difference = a - b;
            earlier = difference[63];
        end
    endfunction

    function [63:0] later_of;
        input [63:0] a;
        input [63:0] b;
        begin
            later_of = earlier(a, b) ? b : a;
        end
    endfunction

    // Check each merged record against its port's sent records and the order
    task check_output;
        integer p;
        integer index;
        begin
            if (merged_valid && checking) begin
                p = merged_port;
                if (flight_count[p] == 0) begin
                    $display("ERROR cycle %0d: port %0d emitted a record that was never sent", cycle, p);
                    errors = errors + 1;
                end else begin
                    index = p * QUEUE + flight_head[p];
                    if (merged_timestamp !== flight_time[index] || merged_descriptor !== flight_descriptor[index]) begin
                        $display("ERROR cycle %0d: port %0d emitted %h/%h, expected %h/%h", cycle, p,
                                 merged_timestamp, merged_descriptor, flight_time[index], flight_descriptor[index]);
                        errors = errors + 1;
                    end
                    flight_head[p] = (flight_head[p] + 1) % QUEUE;
                    flight_count[p] = flight_count[p] - 1;
                end
                if (any_out && (earlier(merged_timestamp, last_time)
                                || (merged_timestamp == last_time && p < last_port))) begin
                    $display("ERROR cycle %0d: (%h, %0d) left after (%h, %0d)", cycle, merged_timestamp, p,
                             last_time, last_port);
                    errors = errors + 1;
                end
                any_out = 1'b1;
                last_time = merged_timestamp;
                last_port = p;
                outputs = outputs + 1;
                if (first_out < 0) begin
                    first_out = cycle;
                end
                last_out = cycle;
            end
        end
    endtask

    // Generate records and raise bounds like a normalizer port
    task generate_port;
        input integer p;
        reg [63:0] candidate;
        integer index;
        begin
            if (present[p] && generating) begin
                if (cycle % 6 == p % 6 && !frozen[p]) begin
                    bound[p] = later_of(bound[p], now - ALLOWANCE);
                end
                if (($random(seed) & 127) < rate[p]
                    && backlog_count[p] < QUEUE - 1
                    && (backlog_target == 0 || backlog_count[p] < backlog_target)) begin
                    candidate = (now - ($random(seed) & lag)) & ~tie_mask;
                    candidate = later_of(candidate, bound[p]);
                    index = p * QUEUE + (backlog_head[p] + backlog_count[p]) % QUEUE;
                    backlog_time[index] = candidate;
                    backlog_descriptor[index] = {$random(seed), $random(seed)};
                    backlog_count[p] = backlog_count[p] + 1;
                    bound[p] = candidate;
                end
            end
        end
    endtask

    // Send one transfer per cycle from the port's send register
    task send_port;
        input integer p;
        integer available;
        integer index;
        integer tail;
        begin
            available = credits[p];
            credits[p] = credits[p] + leaf_credit[p];
            if (credits[p] > LEAF_DEPTH) begin
                $display("ERROR cycle %0d: port %0d got a credit that no entry owed", cycle, p);
                errors = errors + 1;
            end
            leaf_descriptor[48*p +: 48] <= 48'd0;
            if (backlog_count[p] > 0 && available > 0) begin
                index = p * QUEUE + backlog_head[p];
                leaf_valid[p] <= 1'b1;
                leaf_absent[p] <= 1'b0;
                leaf_key[64*p +: 64] <= backlog_time[index];
                leaf_descriptor[48*p +: 48] <= backlog_descriptor[index];
                last_key[p] = backlog_time[index];
                high_sent = any_sent ? later_of(high_sent, backlog_time[index]) : backlog_time[index];
                any_sent = 1'b1;
                tail = p * QUEUE + (flight_head[p] + flight_count[p]) % QUEUE;
                flight_time[tail] = backlog_time[index];
                flight_descriptor[tail] = backlog_descriptor[index];
                flight_count[p] = flight_count[p] + 1;
                backlog_head[p] = (backlog_head[p] + 1) % QUEUE;
                backlog_count[p] = backlog_count[p] - 1;
                credits[p] = credits[p] - 1;
            end else if (!present[p] && backlog_count[p] == 0) begin
                leaf_valid[p] <= 1'b0;
                leaf_absent[p] <= 1'b1;
                leaf_key[64*p +: 64] <= $random(seed);
            end else if (backlog_count[p] > 0) begin
                leaf_valid[p] <= 1'b0;
                leaf_absent[p] <= 1'b0;
                leaf_key[64*p +: 64] <= last_key[p];
            end else begin
                leaf_valid[p] <= 1'b0;
                leaf_absent[p] <= 1'b0;
                leaf_key[64*p +: 64] <= bound[p];
                last_key[p] = bound[p];
            end
        end
    endtask

    // Run every port once a cycle
    integer k;

    always @(posedge clk_core) begin
        cycle = cycle + 1;
        check_output;
        if (rst_core_n) begin
            now = now + ($random(seed) & step);
            for (k = 0; k < PORTS; k = k + 1) begin
                generate_port(k);
                send_port(k);
            end
        end
    end

    // Start a port above every record sent so far, so that the order stays strict
    task join_port;
        input integer p;
        begin
            bound[p] = any_sent ? later_of(high_sent + 1, now - ALLOWANCE) : now - ALLOWANCE;
            last_key[p] = bound[p];
            present[p] = 1'b1;
            frozen[p] = 1'b0;
        end
    endtask

    // Wait a number of cycles
    task run;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk_core);
        end
    endtask

    // Stop new records, lift every bound and wait until all sent records have left
    task drain;
        integer waited;
        integer pending;
        integer p;
        begin
            generating = 1'b0;
            for (p = 0; p < PORTS; p = p + 1) begin
                if (present[p]) begin
                    bound[p] = later_of(bound[p], now + 64'd1000000);
                    frozen[p] = 1'b0;
                end
            end
            waited = 0;
            pending = 1;
            while (pending > 0 && waited < 20000) begin
                @(posedge clk_core);
                waited = waited + 1;
                pending = 0;
                for (p = 0; p < PORTS; p = p + 1) begin
                    pending = pending + backlog_count[p] + flight_count[p];
                end
            end
            run(8);
            if (pending > 0) begin
                $display("ERROR: %0d records still held after draining", pending);
                errors = errors + 1;
            end
            now = now + 64'd1000000;
            generating = 1'b1;
        end
    endtask

    // Hold the reset for its minimum of 24 cycles and refill the credits
    task reset_merge;
        integer p;
        begin
            rst_core_n = 1'b0;
            run(24);
            rst_core_n = 1'b1;
            for (p = 0; p < PORTS; p = p + 1) begin
                credits[p] = LEAF_DEPTH;
            end
            run(8);
        end
    endtask

    // Set the ports and traffic of the next test
    task configure;
        input integer present_mask;
        input integer record_rate;
        input integer time_step;
        input integer time_lag;
        input integer ties;
        integer p;
        begin
            for (p = 0; p < PORTS; p = p + 1) begin
                rate[p] = record_rate;
                if (present_mask[p] && !present[p]) begin
                    join_port(p);
                end
                present[p] = present_mask[p];
            end
            step = time_step;
            lag = time_lag;
            tie_mask = ties;
            backlog_target = 0;
        end
    endtask

    // Print a test's totals
    task report;
        input [8*24-1:0] name;
        begin
            $display("%0s: %0d records out, %0d errors so far", name, outputs, errors);
        end
    endtask

    initial begin
        seed = SEED;
        errors = 0;
        outputs = 0;
        cycle = 0;
        any_sent = 1'b0;
        any_out = 1'b0;
        high_sent = 64'd0;
        generating = 1'b1;
        checking = 1'b1;
        now = 64'd1000000;
        leaf_valid = 16'd0;
        leaf_absent = 16'hffff;
        leaf_key = 1024'd0;
        leaf_descriptor = 768'd0;
        for (port = 0; port < PORTS; port = port + 1) begin
            backlog_head[port] = 0;
            backlog_count[port] = 0;
            flight_head[port] = 0;
            flight_count[port] = 0;
            credits[port] = LEAF_DEPTH;
            bound[port] = 64'd0;
            last_key[port] = 64'd0;
            present[port] = 1'b0;
            frozen[port] = 1'b0;
            rate[port] = 0;
        end
        configure(0, 0, 0, 0, 0);
        rst_core_n = 1'b0;
        $display("merge unit bench, NODE_DEPTH %0d, seed %0d", NODE_DEPTH, SEED);
        reset_merge;

        // Random traffic with absent ports, leaving and joining
        configure(16'hbf7d, 40, 255, 4095, 0);
        run(3000);
        for (round = 0; round < 6; round = round + 1) begin
            port = $random(seed) & 15;
            if (present[port]) begin
                present[port] = 1'b0;
            end else begin
                join_port(port);
            end
            run(500);
        end
        drain;
        report("random");

        // Equal times across ports
        configure(16'hffff, 60, 63, 255, 255);
        run(3000);
        drain;
        report("ties");

        // Jump close to the wrap with nothing live, then cross zero
        for (port = 0; port < PORTS; port = port + 1) begin
            present[port] = 1'b0;
        end
        run(8);
        now = 64'hffff_ffff_fff0_0000;
        any_sent = 1'b0;
        any_out = 1'b0;
        configure(16'hffff, 30, 511, 2047, 0);
        run(6000);
        drain;
        report("wrap");

        // Every port backlogged gives one record in every cycle
        configure(16'hffff, 128, 15, 0, 0);
        backlog_target = 12;
        run(400);
        outputs = 0;
        run(2000);
        if (outputs != 2000) begin
            $display("ERROR: saturated merge gave %0d records in 2000 cycles", outputs);
            errors = errors + 1;
        end
        $display("saturated: %0d records in 2000 cycles", outputs);
        drain;

        // One port alone drains its backlog at one record per cycle
        for (round = 0; round < 3; round = round + 1) begin
            port = (round == 0) ? 0 : (round == 1) ? 7 : 15;
            for (slot = 0; slot < PORTS; slot = slot + 1) begin
                present[slot] = 1'b0;
            end
            run(8);
            join_port(port);
            generating = 1'b0;
            run(8);
            for (slot = 0; slot < 300; slot = slot + 1) begin
                backlog_time[port * QUEUE + (backlog_head[port] + slot) % QUEUE] = now + slot;
                backlog_descriptor[port * QUEUE + (backlog_head[port] + slot) % QUEUE] = slot;
            end
            bound[port] = now + 300;
            first_out = -1;
            outputs = 0;
            backlog_count[port] = 300;
            run(400);
            if (outputs != 300 || last_out - first_out != 299) begin
                $display("ERROR: port %0d drained %0d records in %0d cycles", port, outputs, last_out - first_out + 1);
                errors = errors + 1;
            end
            $display("port %0d alone: %0d records in %0d cycles", port, outputs, last_out - first_out + 1);
            drain;
        end

        // A bound-only port holds back later records until it sends at its bound
        configure(16'hffff, 4, 255, 1023, 0);
        run(300);
        rate[3] = 0;
        frozen[3] = 1'b1;
        run(300);
        outputs = 0;
        run(300);
        if (outputs != 0) begin
            $display("ERROR: %0d records passed the bound of port 3", outputs);
            errors = errors + 1;
        end
        slot = 3 * QUEUE + (backlog_head[3] + backlog_count[3]) % QUEUE;
        backlog_time[slot] = bound[3];
        backlog_descriptor[slot] = 48'h3333_3333_3333;
        backlog_count[3] = backlog_count[3] + 1;
        $display("held back: %0d records left while port 3 held its bound", outputs);
        run(50);
        drain;
        report("held back");

        // Reset in mid-traffic, then traffic again
        configure(16'hffff, 40, 255, 4095, 0);
        run(500);
        checking = 1'b0;
        generating = 1'b0;
        rst_core_n = 1'b0;
        run(24);
        for (port = 0; port < PORTS; port = port + 1) begin
            backlog_count[port] = 0;
            flight_count[port] = 0;
            present[port] = 1'b0;
            credits[port] = LEAF_DEPTH;
        end
        rst_core_n = 1'b1;
        run(8);
        if (merged_valid !== 1'b0 || leaf_credit !== 16'd0) begin
            $display("ERROR: outputs active after reset");
            errors = errors + 1;
        end
        any_out = 1'b0;
        any_sent = 1'b0;
        checking = 1'b1;
        generating = 1'b1;
        configure(16'hffff, 40, 255, 4095, 0);
        run(2000);
        drain;
        report("reset");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Stop a bench that hangs
    initial begin
        #200000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule

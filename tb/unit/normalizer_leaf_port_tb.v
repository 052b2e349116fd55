// Leaf port unit testbench

`timescale 1ns/1ps

module normalizer_leaf_port_tb;

    localparam LEAF_DEPTH = 4;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          write_valid = 1'b0;
    reg  [111:0] write_record = 112'd0;
    reg          absent = 1'b0;
    reg  [63:0]  bound = 64'd0;
    reg          credit_return = 1'b0;
    reg          closed_loop = 1'b0;
    reg          merge_drain = 1'b0;
    wire [7:0]   free_entries;
    wire         holds_records;
    wire         head_valid;
    wire [111:0] head_record;
    wire         head_stale;
    wire         head_pop;
    wire         leaf_valid;
    wire         leaf_absent;
    wire [63:0]  leaf_key;
    wire [47:0]  leaf_descriptor;
    wire         leaf_discard;
    wire         record_pending = holds_records | write_valid;

    reg  [111:0] queue [0:255];
    integer      queue_head = 0;
    integer      queue_tail = 0;
    integer      expected_credits = LEAF_DEPTH;
    integer      outstanding = 0;
    reg          expected_valid = 1'b0;
    reg          expected_absent = 1'b1;
    reg  [63:0]  expected_key = 64'd0;
    reg  [111:0] expected_record = 112'd0;
    integer      leaf_entries = 0;
    reg          merge_pop = 1'b0;
    reg          merge_credit = 1'b0;
    reg          edge_credit = 1'b0;
    integer      merge_pops = 0;
    reg  [63:0]  record_time = 64'hFFFF_FFFF_FFFF_0000;
    integer      errors = 0;
    integer      checks = 0;
    integer      sent = 0;
    integer      cycle = 0;
    integer      seed = 11;
    integer      i;
    integer      errors_before;
    integer      sent_before;
    integer      pops_before;

    normalizer_skew_fifo u_fifo (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .write_valid   (write_valid),
        .write_record  (write_record),
        .mark_stale    (1'b0),
        .free_entries  (free_entries),
        .holds_records (holds_records),
        .head_valid    (head_valid),
        .head_record   (head_record),
        .head_stale    (head_stale),
        .head_pop      (head_pop)
    );

    normalizer_leaf_port #(
        .LEAF_DEPTH (LEAF_DEPTH)
    ) dut (
        .clk             (clk),
        .rst             (rst),
        .absent          (absent),
        .bound           (bound),
        .record_pending  (record_pending),
        .joined          (1'b0),
        .head_valid      (head_valid),
        .head_record     (head_record),
        .head_stale      (head_stale),
        .head_pop        (head_pop),
        .credit_return   (credit_return),
        .leaf_valid      (leaf_valid),
        .leaf_absent     (leaf_absent),
        .leaf_key        (leaf_key),
        .leaf_descriptor (leaf_descriptor),
        .leaf_discard    (leaf_discard)
    );

    always #0.5333 clk = !clk;

    task fail(input [8*48-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR cycle %0d: %0s (valid %b absent %b key %h credits %0d)",
                         cycle, what, leaf_valid, leaf_absent, leaf_key, expected_credits);
            end
        end
    endtask

    task report(input [8*48-1:0] name);
        begin
            if (errors == errors_before) begin
                $display("PASS %0s", name);
            end else begin
                $display("FAIL %0s (%0d errors)", name, errors - errors_before);
            end
        end
    endtask

    // Check outputs and step the reference at every edge
    always @(posedge clk) begin
        if (!rst) begin
            cycle = cycle + 1;
            checks = checks + 1;
            if (leaf_valid !== expected_valid || leaf_absent !== expected_absent || leaf_key !== expected_key) begin
                fail("leaf transfer differs from the reference");
            end
            if (leaf_valid && leaf_descriptor !== expected_record[47:0]) begin
                fail("leaf descriptor differs from the record");
            end
            if (head_pop !== (head_valid && (expected_credits > 0 || credit_return))) begin
                fail("head_pop differs from the credit rule");
            end
            if (head_pop && head_record !== queue[queue_head % 256]) begin
                fail("record sent out of order");
            end

            // Step the reference
            expected_valid = head_pop;
            expected_absent = !head_pop && !record_pending && absent;
            if (head_pop) begin
                expected_key = head_record[111:48];
                expected_record = head_record;
                queue_head = queue_head + 1;
                sent = sent + 1;
            end else if (!record_pending) begin
                expected_key = bound;
            end
            expected_credits = expected_credits + credit_return - head_pop;
            outstanding = outstanding - credit_return + head_pop;
            if (write_valid) begin
                queue[queue_tail % 256] = write_record;
                queue_tail = queue_tail + 1;
            end

            // Model the merge leaf, its credit register and the input register
            merge_pop = merge_drain && leaf_entries > 0;
            if (merge_pop) begin
                merge_pops = merge_pops + 1;
            end
            edge_credit = merge_credit;
            merge_credit = merge_pop;
            if (closed_loop) begin
                leaf_entries = leaf_entries + leaf_valid - merge_pop;
            end
            if (leaf_entries > LEAF_DEPTH) begin
                fail("merge leaf overflow");
            end
        end
    end

    // Drive inputs on the falling edge
    task drive(input want_write, input want_credit);
        begin
            @(negedge clk);
            write_valid = want_write && (free_entries != 0);
            if (write_valid) begin
                record_time = record_time + 64'd1 + ($urandom(seed) % 4096);
                write_record = {record_time, $urandom, 16'h0000 + queue_tail[15:0]};
            end
            if (closed_loop) begin
                credit_return = edge_credit;
            end else begin
                credit_return = want_credit && (outstanding > 0);
            end
        end
    endtask

    task idle(input integer cycles);
        begin
            for (i = 0; i < cycles; i = i + 1) begin
                drive(1'b0, 1'b0);
            end
        end
    endtask

    initial begin
        $display("normalizer_leaf_port unit testbench");
        absent = 1'b1;
        repeat (4) @(negedge clk);
        if (leaf_absent !== 1'b1 || leaf_valid !== 1'b0) begin
            fail("port not absent in reset");
        end
        rst = 1'b0;

        // Send absent and then the bound with nothing pending
        errors_before = errors;
        idle(3);
        if (leaf_absent !== 1'b1) begin
            fail("absent port without records not absent");
        end
        absent = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            bound = record_time - 64'd100 + i;
            drive(1'b0, 1'b0);
        end
        drive(1'b0, 1'b0);
        if (leaf_key !== bound || leaf_absent || leaf_valid) begin
            fail("bound not sent");
        end
        report("absent and bound without records");

        // Spend the credits and stop at zero
        errors_before = errors;
        sent_before = sent;
        for (i = 0; i < 10; i = i + 1) begin
            drive(1'b1, 1'b0);
        end
        absent = 1'b1;
        bound = record_time;
        idle(10);
        if (sent - sent_before != LEAF_DEPTH || expected_credits != 0) begin
            fail("records sent without credits");
        end
        if (leaf_absent || leaf_valid || leaf_key !== expected_record[111:48]) begin
            fail("key not held while records are pending");
        end
        report("credits at zero and key held while pending");

        // Spend a credit in the cycle that it arrives
        errors_before = errors;
        drive(1'b0, 1'b1);
        #0.1;
        if (!credit_return || expected_credits != 0 || !head_pop) begin
            fail("returned credit not spent at once");
        end
        drive(1'b0, 1'b0);
        if (!leaf_valid) begin
            fail("record not sent after its credit");
        end
        report("credit spent in the cycle it arrives");

        // Send the held records of a port that became absent
        errors_before = errors;
        while (head_valid) begin
            drive(1'b0, 1'b1);
        end
        idle(3);
        if (!leaf_absent || holds_records) begin
            fail("absent port not absent after its last record");
        end
        while (outstanding > 0) begin
            drive(1'b0, 1'b1);
        end
        absent = 1'b0;
        bound = record_time;
        idle(2);
        report("absent with pending records");

        // Drain a backlog around the four-cycle credit loop
        errors_before = errors;
        closed_loop = 1'b1;
        for (i = 0; i < 120; i = i + 1) begin
            drive(1'b1, 1'b0);
        end
        idle(2);
        if (leaf_entries != LEAF_DEPTH || u_fifo.free_entries != 130 - 116) begin
            fail("backlog not held behind a full leaf");
        end
        merge_drain = 1'b1;
        idle(4);
        pops_before = merge_pops;
        for (i = 0; i < 100; i = i + 1) begin
            drive(1'b0, 1'b0);
            if (!merge_pop) begin
                fail("merge leaf ran dry while the FIFO holds a backlog");
            end
        end
        $display("merge leaf took %0d records in 100 cycles around the credit loop", merge_pops - pops_before);
        while (head_valid || leaf_entries > 0 || outstanding > 0) begin
            drive(1'b0, 1'b0);
        end
        idle(2);
        merge_drain = 1'b0;
        closed_loop = 1'b0;
        report("one record per cycle with four credits");

        // Run random traffic against the reference
        errors_before = errors;
        for (i = 0; i < 20000; i = i + 1) begin
            if (i % 500 == 0) begin
                absent = ($urandom % 4) == 0;
            end
            if (($urandom % 8) == 0) begin
                bound = bound + ($urandom % 512);
            end
            drive(($urandom % 100) < 40, ($urandom % 100) < 45);
        end
        report("random traffic");

        $display("%0d records sent, %0d checks, %0d errors", sent, checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #100000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule

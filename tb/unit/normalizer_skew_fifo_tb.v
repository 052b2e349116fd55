// Skew FIFO unit testbench

`timescale 1ns/1ps

module normalizer_skew_fifo_tb;

    localparam CAPACITY = 130;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          write_valid = 1'b0;
    reg  [111:0] write_record = 112'd0;
    reg          head_pop = 1'b0;
    wire [7:0]   free_entries;
    wire         holds_records;
    wire         head_valid;
    wire [111:0] head_record;
    wire         head_stale;

    reg  [111:0] queue [0:255];
    integer      queue_head = 0;
    integer      queue_tail = 0;
    integer      held = 0;
    integer      full_cycles = 0;
    integer      next_serial = 1;
    integer      errors = 0;
    integer      checks = 0;
    integer      sram_writes = 0;
    integer      sram_reads = 0;
    integer      pops = 0;
    integer      cycle = 0;
    integer      seed = 7;
    integer      write_percent = 0;
    integer      pop_percent = 0;
    integer      i;

    normalizer_skew_fifo dut (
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

    always #0.5333 clk = !clk;

    // Make a record that names its serial number in both halves
    function [111:0] make_record(input integer serial);
        begin
            make_record = {32'h7100_0000 + serial[31:0], serial[31:0] * 32'd2654435761,
                           16'h5A00 + serial[15:0], serial[31:0] ^ 32'hC3C3_3C3C};
        end
    endfunction

    task fail(input [8*48-1:0] what);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR cycle %0d: %0s (held %0d, free %0d, head_valid %b)",
                         cycle, what, held, free_entries, head_valid);
            end
        end
    endtask

    // Check outputs against the reference queue at every edge
    always @(posedge clk) begin
        if (!rst) begin
            cycle = cycle + 1;
            checks = checks + 1;
            if (free_entries !== CAPACITY - held) begin
                fail("free_entries differs from the reference");
            end
            if (holds_records !== (held != 0)) begin
                fail("holds_records differs from the reference");
            end
            if (head_valid !== (held != 0)) begin
                fail("head_valid differs from records held");
            end
            if (head_valid && head_record !== queue[queue_head % 256]) begin
                fail("head_record out of order");
            end
            if (held == CAPACITY) begin
                full_cycles = full_cycles + 1;
            end
            if (head_pop && !head_valid) begin
                fail("bench popped without a head");
            end

            // Check the macro pins
            if (dut.u_sram_low.u_macro.ren_in && dut.u_sram_low.u_macro.wen_in &&
                dut.u_sram_low.u_macro.raddr_in == dut.u_sram_low.u_macro.waddr_in) begin
                fail("SRAM read and write of one word");
            end
            if (dut.u_sram_low.u_macro.wen_in) begin
                sram_writes = sram_writes + 1;
            end
            if (dut.u_sram_low.u_macro.ren_in) begin
                sram_reads = sram_reads + 1;
            end

            // Update the reference queue
            if (head_pop && head_valid) begin
                queue_head = queue_head + 1;
                held = held - 1;
                pops = pops + 1;
            end
            if (write_valid) begin
                queue[queue_tail % 256] = write_record;
                queue_tail = queue_tail + 1;
                held = held + 1;
            end
        end
    end

    // Drive inputs on the falling edge
    task drive(input want_write, input want_pop);
        begin
            @(negedge clk);
            write_valid = want_write && (free_entries != 0);
            if (write_valid) begin
                write_record = make_record(next_serial);
                next_serial = next_serial + 1;
            end
            head_pop = want_pop && head_valid;
        end
    endtask

    task idle(input integer cycles);
        begin
            for (i = 0; i < cycles; i = i + 1) begin
                drive(1'b0, 1'b0);
            end
        end
    endtask

    task report(input [8*40-1:0] name, input integer errors_before);
        begin
            if (errors == errors_before) begin
                $display("PASS %0s", name);
            end else begin
                $display("FAIL %0s (%0d errors)", name, errors - errors_before);
            end
        end
    endtask

    integer errors_before;
    integer writes_before;
    integer reads_before;
    integer pops_before;

    initial begin
        $display("normalizer_skew_fifo unit testbench");
        repeat (4) @(negedge clk);
        rst = 1'b0;
        idle(2);

        // Bypass into an empty FIFO
        errors_before = errors;
        writes_before = sram_writes;
        drive(1'b1, 1'b0);
        drive(1'b0, 1'b0);
        if (!head_valid) begin
            fail("record not at the head one cycle after its write");
        end
        drive(1'b0, 1'b1);
        idle(2);
        for (i = 0; i < 64; i = i + 1) begin
            drive(1'b1, 1'b1);
        end
        drive(1'b0, 1'b1);
        drive(1'b0, 1'b1);
        idle(2);
        if (sram_writes != writes_before) begin
            fail("a record went through the SRAM while it was empty");
        end
        report("bypass while the SRAM is empty", errors_before);

        // Fill to capacity and drain
        errors_before = errors;
        while (free_entries != 0) begin
            drive(1'b1, 1'b0);
        end
        drive(1'b0, 1'b0);
        if (held != CAPACITY || free_entries != 0) begin
            fail("FIFO did not fill to 130");
        end
        drive(1'b1, 1'b0);
        if (write_valid) begin
            fail("bench wrote into a full FIFO");
        end
        pops_before = pops;
        for (i = 0; i < CAPACITY; i = i + 1) begin
            drive(1'b0, 1'b1);
            if (!head_pop) begin
                fail("full FIFO stopped before it was drained");
            end
        end
        drive(1'b0, 1'b0);
        $display("drained %0d records in %0d cycles", pops - pops_before, CAPACITY);
        if (held != 0 || head_valid) begin
            fail("records left after 130 pops");
        end
        report("fill to 130 and drain", errors_before);

        // Sustain one record per cycle through the SRAM
        errors_before = errors;
        for (i = 0; i < 60; i = i + 1) begin
            drive(1'b1, 1'b0);
        end
        reads_before = sram_reads;
        pops_before = pops;
        for (i = 0; i < 300; i = i + 1) begin
            drive(1'b1, 1'b1);
            if (!head_pop) begin
                fail("no head while a backlog is held");
            end
        end
        drive(1'b0, 1'b0);
        $display("streamed %0d records with %0d SRAM reads", pops - pops_before, sram_reads - reads_before);
        if (sram_reads - reads_before < 300) begin
            fail("stream did not pass through the SRAM");
        end
        while (held != 0) begin
            drive(1'b0, 1'b1);
        end
        report("one record per cycle through the SRAM", errors_before);

        // Run random traffic against the reference queue
        errors_before = errors;
        full_cycles = 0;
        for (i = 0; i < 40000; i = i + 1) begin
            if (i % 2000 == 0) begin
                write_percent = $urandom(seed) % 101;
                pop_percent = $urandom % 101;
            end
            drive(($urandom % 100) < write_percent, ($urandom % 100) < pop_percent);
        end
        while (held != 0) begin
            drive(1'b0, 1'b1);
        end
        drive(1'b0, 1'b0);
        $display("random traffic spent %0d cycles full", full_cycles);
        report("random push and pop", errors_before);

        // Reset in mid-traffic and write in the first cycle after it
        errors_before = errors;
        for (i = 0; i < 70; i = i + 1) begin
            drive(1'b1, i > 40);
        end
        @(negedge clk);
        rst = 1'b1;
        write_valid = 1'b0;
        head_pop = 1'b0;
        repeat (3) @(negedge clk);
        queue_head = queue_tail;
        held = 0;
        rst = 1'b0;
        if (free_entries != CAPACITY || holds_records || head_valid) begin
            fail("FIFO not empty after reset");
        end
        for (i = 0; i < 3000; i = i + 1) begin
            drive(($urandom % 100) < 70, ($urandom % 100) < 60);
        end
        while (held != 0) begin
            drive(1'b0, 1'b1);
        end
        drive(1'b0, 1'b0);
        report("reset in mid-traffic", errors_before);

        $display("%0d records, %0d checks, %0d SRAM writes, %0d SRAM reads, %0d errors",
                 next_serial - 1, checks, sram_writes, sram_reads, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule

// Tests

localparam logic [31:0] TEST_ALLOWANCE = 32'h0080_0000;
localparam logic [31:0] HOLD_ALLOWANCE = 32'h0400_0000;
localparam logic [63:0] SPACING_25GBE = 64'd1761608;

logic [287:0] conversion_rows [256];
logic [447:0] servo_rows [32];

task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
endtask

task automatic configure(input logic [15:0] enable, input logic [31:0] allowance = TEST_ALLOWANCE);
    config_allowance_all(allowance);
    config_write(ADDRESS_PORT_ENABLE, 32'(enable));
    config_wait();
endtask

task automatic finish_traffic(input string why);
    traffic_stop();
    drain(why);
    check_counters(why);
endtask

// Check the bench's arithmetic against the reference model's vectors
task automatic check_conversion_vectors();
    servo_t servo;
    int rows;
    for (int i = 0; i < 256; i++) begin
        conversion_rows[i] = '1;
    end
    $readmemh("tests/cases/conversion.hex", conversion_rows);
    rows = 0;
    for (int i = 0; i < 256 && conversion_rows[i] !== '1; i++) begin
        servo.offset = conversion_rows[i][287:224];
        servo.anchor = conversion_rows[i][223:160];
        servo.rate = conversion_rows[i][159:128];
        servo.locked = 1'b1;
        expect_equal($sformatf("conversion vector %0d", i), convert(servo, conversion_rows[i][127:64]), conversion_rows[i][63:0]);
        rows++;
    end
    if (rows < 100) begin
        fail($sformatf("only %0d conversion vectors read from tests/cases/conversion.hex", rows));
    end
    step($sformatf("%0d conversion vectors agree with the reference model", rows));
endtask

// Measure the merge rate with every leaf full, then run at the worst-case arrival
task automatic test_workload();
    int window;
    int count;
    int requested_out;
    logic [31:0] merged_seen;
    real start_ns;
    check_conversion_vectors();
    step("configure and lock all sixteen ports");
    configure(16'hffff);
    lock_ports(16'hffff);

    step("saturate every port");
    traffic_all(16'hffff, MODE_SATURATE);
    wait_cycles(600);
    window = 2000;
    count = 0;
    repeat (window) begin
        @(negedge clk_core);
        count += out_valid === 1'b1 ? 1 : 0;
    end
    $display("FIGURE merge_records_per_kcycle %0d", count * 1000 / window);
    if (count < window) begin
        fail($sformatf("the merge emitted %0d records in %0d cycles with every leaf full", count, window));
    end
    step($sformatf("saturated merge: %0d records in %0d cycles", count, window));

    // MERGED rises in every cycle here, so the snapshot's value shows the
    // clk_core cycle in which it was taken.
    step("snapshot taken within its latency while MERGED rises every cycle");
    bus_write(ADDRESS_CONTROL, 32'h1);
    requested_out = records_out;
    wait_snapshot("saturated snapshot");
    bus_read(ADDRESS_MERGED, merged_seen);
    if (int'(merged_seen) < requested_out || int'(merged_seen) > requested_out + 8) begin
        fail($sformatf("snapshot MERGED is %0d, but %0d records had left when it was asked for", merged_seen, requested_out));
    end
    finish_traffic("saturated merge");

    step("595 M records/s across the block, 37.2 M/s on each port");
    for (int k = 0; k < port_count; k++) begin
        traffic(k, MODE_RATE, 119);
        traffic_phase[k] = k * 187;
    end
    start_ns = $realtime;
    count = 0;
    repeat (4000) begin
        @(negedge clk_core);
        count += out_valid === 1'b1 ? 1 : 0;
    end
    $display("FIGURE arrival_window_start_ns %0d", int'(start_ns));
    $display("FIGURE arrival_window_end_ns %0d", int'($realtime));
    step($sformatf("worst-case arrival: %0d records out in 4000 cycles", count));
    finish_traffic("worst-case arrival");
    for (int k = 0; k < port_count; k++) begin
        if (late_expected[k] != 0 || absent_expected[k] != 0) begin
            fail($sformatf("port %0d dropped records in the workload", k));
        end
    end

    // The partitions' own sign-off runs only this test, so it goes on
    // through the directed tests, each from a fresh reset of both domains.
    check_wide_conversion(1);
    bench_start();
    check_intake_bursts();
    check_drain_with_arrivals(3, 12);
    check_drain_with_arrivals(12, 3);
    check_samples_at_pick();
    bench_start();
    check_bound_edge(0);
    bench_start();
    // After 255 steps these fractions leave P 0x1F_DFFF past a whole unit and
    // 2^-32 short of one, so a step 2^-19 short, or a fraction that does not
    // restart from 0, moves P's integer part.
    check_trim_interval(5, 32'h0101_2101, 256);
    check_trim_interval(13, 32'h0101_0101, 256);
    bench_start();
    check_reset_with_full_leaf();
    bench_start();
    test_servo();
    bench_start();
    test_merge();
    bench_start();
    test_bus_reset();
    bench_start();
    test_wrap();
endtask

// Start a burst on each port from idle
task automatic check_intake_bursts();
    int run;
    int longest;
    int seen;
    configure(16'hffff);
    lock_ports(16'hffff);
    for (int k = 0; k < port_count; k++) begin
        step($sformatf("burst on idle port %0d", k));
        traffic(k, MODE_SATURATE);
        seen = transferred[k];
        run = 0;
        longest = 0;
        repeat (12) begin
            @(negedge clk_core);
            run = transferred[k] != seen ? run + 1 : 0;
            longest = run > longest ? run : longest;
            seen = transferred[k];
        end
        traffic(k, MODE_OFF);
        if (longest < 2) begin
            fail($sformatf("idle port %0d took at most %0d records on consecutive cycles", k, longest));
        end
        wait_cycles(100);
    end
    finish_traffic("intake bursts");
endtask

// Release a backlog while the port keeps receiving records, so that
// arrivals meet the skew FIFO's last SRAM read in its two-entry output stage
task automatic check_drain_with_arrivals(input int port, input int holder);
    logic [15:0] both;
    both = (16'(1) << port) | (16'(1) << holder);
    configure(both);
    config_write(ADDRESS_ALLOWANCE + 12'(4 * holder), HOLD_ALLOWANCE);
    config_wait($sformatf("port %0d holds the merge", holder));
    lock_ports(both);
    for (int round = 0; round < 6; round++) begin
        step($sformatf("backlog on port %0d released under traffic, round %0d", port, round));
        traffic(port, MODE_SATURATE);
        wait_cycles(120 + 7 * round);
        config_write(ADDRESS_PORT_ENABLE, 32'(1) << port);
        config_wait($sformatf("port %0d disabled", holder));
        wait_cycles(150);
        traffic(port, MODE_OFF);
        config_write(ADDRESS_PORT_ENABLE, 32'(both));
        config_wait($sformatf("port %0d enabled", holder));
        lock_ports(16'(1) << holder);
    end
    finish_traffic("drain with arrivals");
endtask

// Send samples for port 2 in every cycle while ports 0 and 1 wait, so that
// one arrives as the servo picks port 1
task automatic check_samples_at_pick();
    step("samples for port 2 in every cycle of the servo's picks");
    configure(16'h0007);
    lock_ports(16'h0007);
    sync_drops_allowed = 1'b1;
    sample_at(cycle + 2, 0, SAMPLE_MASTER, 64'd0, 64'd0);
    sample_at(cycle + 3, 1, SAMPLE_MASTER, 64'd0, 64'd0);
    for (int i = 0; i < 56; i++) begin
        sample_at(cycle + 4 + i, 2, SAMPLE_MASTER, 64'd0, 64'd0);
    end
    wait_samples_sent();
    wait_cycles(150);
    check_counters("samples at the servo's picks");
    sync_drops_allowed = 1'b0;
endtask

// Stop the estimate with a zero local step, so that the bound stays exactly
// ALLOWANCE below the lock sample's master time, and send a record between
task automatic check_bound_edge(input int port);
    logic [31:0] accepted;
    step($sformatf("record one unit above the bound of port %0d", port));
    config_write(ADDRESS_LOCAL_STEP_INT, 32'd0);
    config_write(ADDRESS_LOCAL_STEP_FRAC, 32'd0);
    configure(16'(1) << port, 32'd2);
    local_step[port] = 56'd0;
    lock_ports(16'(1) << port);
    send_record(port, port_servo[port].anchor - 64'd1);
    wait_cycles(100);
    snapshot("record above the bound");
    bus_read(ADDRESS_ACCEPTED + 12'(4 * port), accepted);
    expect_equal("ACCEPTED for a record one unit above the bound", 64'(accepted), 64'd1);
    finish_traffic("record above the bound");
endtask

// Lock a port, then sample it again one interval later at the local time that
// the trim accumulator P then holds, so that the trim leaves the step alone.
// P's fraction carry enters its integer part one cycle late, so the carry of
// the interval's last step is not yet counted. With a trim shift of 0 an
// error of one unit moves the estimate by one unit a cycle, which a record on
// either side of the bound then shows.
task automatic check_trim_interval(input int port, input logic [31:0] fraction, input int interval);
    localparam logic [23:0] STEP_INTEGER = 24'd2;
    localparam logic [31:0] ALLOWANCE = 32'd4096;
    localparam logic [63:0] MARGIN = 64'd400;
    logic [63:0] first_local;
    logic [63:0] second_local;
    logic [63:0] carries;
    logic [31:0] accepted;
    logic [31:0] late;
    int first_cycle;

    step($sformatf("trim sample %0d cycles after the lock of port %0d, step fraction 0x%08h", interval, port, fraction));
    config_write(ADDRESS_LOCAL_STEP_INT, 32'(STEP_INTEGER));
    config_write(ADDRESS_LOCAL_STEP_FRAC, fraction);
    config_write(ADDRESS_TRIM_SHIFT, 32'd0);
    configure(16'(1) << port, ALLOWANCE);
    local_step[port] = {STEP_INTEGER, fraction};

    // Lock at a known local time
    first_cycle = cycle + 2;
    first_local = local_now[port];
    sample_at(first_cycle, port, SAMPLE_ANCHOR, first_local, master_now);
    wait_samples_sent();

    // Sample again at the accumulator's value, with no servo error
    carries = (64'(interval - 1) * 64'(fraction)) >> 32;
    second_local = first_local + 64'(interval) * 64'(STEP_INTEGER) + carries;
    sample_at(first_cycle + interval, port, SAMPLE_ANCHOR, second_local, convert(port_servo[port], second_local));
    wait_samples_sent();
    wait_cycles(1000);

    // Send one record below the bound and one above it
    send_record(port, local_now[port] - 64'(ALLOWANCE) - MARGIN);
    send_record(port, local_now[port] - 64'(ALLOWANCE) + MARGIN);
    wait_cycles(100);
    snapshot("records beside the bound");
    bus_read(ADDRESS_ACCEPTED + 12'(4 * port), accepted);
    bus_read(ADDRESS_LATE + 12'(4 * port), late);
    expect_equal($sformatf("port %0d LATE after a trim with no error", port), 64'(late), 64'd1);
    expect_equal($sformatf("port %0d ACCEPTED after a trim with no error", port), 64'(accepted), 64'd1);
    finish_traffic("records beside the bound");
endtask

// Reset the core while records wait in leaf 6 behind a held merge
task automatic check_reset_with_full_leaf();
    step("core reset while leaf 6 holds records");
    configure(16'h1040);
    config_write(ADDRESS_ALLOWANCE + 12'(4 * 12), HOLD_ALLOWANCE);
    config_wait("port 12 holds the merge");
    lock_ports(16'h1040);
    traffic(6, MODE_PERIODIC, 10, 0, 3);
    wait_cycles(80);
    core_reset(24);
    config_wait("after the core reset");
    lock_ports(16'h1040);
    traffic(6, MODE_PERIODIC, 10, 0, 3);
    wait_cycles(200);
    finish_traffic("core reset with a full leaf");
endtask

// Convert 2^40 + 2^38 + 2^37 units past the anchor with a rate that sets
// Booth digits 1, 10 and 13. The product's low 40 bits are then 0, so an
// error of a single partial-product bit shows in the servo's offset.
task automatic check_wide_conversion(input int port);
    localparam logic [63:0] DISTANCE = 64'h0000_0160_0000_0000;
    localparam logic [31:0] RATE = 32'h0420_0008;
    logic [63:0] local_time;

    step("rate with set Booth digits from one integral step");
    config_write(ADDRESS_KI, RATE << 1);
    config_write(ADDRESS_RELOCK_LIMIT, 32'hFFFF_FFFF);
    configure(16'(1) << port);
    lock_ports(16'(1) << port);
    sample_at(cycle + 2, port, SAMPLE_ERROR, 64'd0, 64'h0000_0000_8000_0000);
    wait_samples_sent();
    wait_cycles(60);
    check_servo(port, port_servo[port], "integral step");
    expect_equal("predicted rate after the integral step", 64'(port_servo[port].rate), 64'(RATE));

    step("sample far past the anchor");
    config_write(ADDRESS_KI, 32'h0);
    config_wait("no integral gain");
    local_time = port_servo[port].anchor + DISTANCE;
    set_local(port, local_time - cycles_to_units(20));
    while (earlier(local_now[port], local_time)) begin
        @(negedge clk_core);
    end
    sample_at(cycle, port, SAMPLE_ANCHOR, local_time, convert(port_servo[port], local_time) + 64'd4);
    wait_samples_sent();
    wait_cycles(60);
    check_servo(port, port_servo[port], "sample far past the anchor");
endtask

// Register map, bus rules and the first transfer after the bus reset
task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic seen_busy;
    logic seen_pending;
    servo_t state_before;
    servo_t state_after;
    servo_t seen;
    int taken_before;
    int taken_after;

    step("bus reset in the wait state of a read");
    fork
        bus_read(ADDRESS_ID, data);
        begin
            @(posedge hclk iff (hsel === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b0 && hready === 1'b1));
            #0.1;
            bus_reset_begin();
            repeat (4) @(negedge hclk);
            bus_reset_end();
        end
    join
    config_wait("after the reset in a wait state");

    step("identifier and reset values");
    bus_check(ADDRESS_ID, ID_VALUE);
    bus_check(ADDRESS_CONTROL, 32'h0);
    bus_check(ADDRESS_KP, RESET_KP);
    bus_check(ADDRESS_KI, RESET_KI);
    bus_check(ADDRESS_LOCAL_STEP_FRAC, RESET_STEP_FRAC);
    bus_check(ADDRESS_LOCAL_STEP_INT, RESET_STEP_INT);
    bus_check(ADDRESS_TRIM_SHIFT, RESET_TRIM_SHIFT);
    bus_check(ADDRESS_STEP_LIMIT, RESET_STEP_LIMIT);
    bus_check(ADDRESS_RELOCK_LIMIT, RESET_RELOCK_LIMIT);
    bus_check(ADDRESS_PORT_ENABLE, 32'h0);
    bus_check(ADDRESS_STATUS_PORT, 32'h0);
    bus_check(ADDRESS_IDLE_LIMIT, RESET_IDLE_LIMIT);
    for (int k = 0; k < port_count; k++) begin
        bus_check(ADDRESS_ALLOWANCE + 12'(4 * k), RESET_ALLOWANCE);
    end
    for (int address = 'h100; address <= 'h100 + 4 * (port_count * 3 + 9); address += 4) begin
        bus_check(12'(address), 32'h0);
    end
    bus_read(ADDRESS_STATUS, status);
    expect_equal("STATUS after reset", 64'(status), 64'(32'h8));

    step("read back every configuration register");
    config_write(ADDRESS_KP, 32'h89AB_CDEF);
    config_write(ADDRESS_KI, 32'hFEDC_BA98);
    config_write(ADDRESS_LOCAL_STEP_FRAC, 32'h0F1E_2D3C);
    config_write(ADDRESS_LOCAL_STEP_INT, 32'hFFFF_FFFF);
    config_write(ADDRESS_TRIM_SHIFT, 32'hFFFF_FFE3);
    config_write(ADDRESS_STEP_LIMIT, 32'h1357_9BDF);
    config_write(ADDRESS_RELOCK_LIMIT, 32'h2468_ACE0);
    config_write(ADDRESS_PORT_ENABLE, 32'hFFFF_5A5A);
    config_write(ADDRESS_STATUS_PORT, 32'hFFFF_FFF9);
    config_write(ADDRESS_IDLE_LIMIT, 32'h7654_3210);
    for (int k = 0; k < port_count; k++) begin
        config_write(ADDRESS_ALLOWANCE + 12'(4 * k), 32'h0100_0000 + 32'(k) * 32'h0101_0101);
    end
    bus_check(ADDRESS_KP, 32'h89AB_CDEF);
    bus_check(ADDRESS_KI, 32'hFEDC_BA98);
    bus_check(ADDRESS_LOCAL_STEP_FRAC, 32'h0F1E_2D3C);
    bus_check(ADDRESS_LOCAL_STEP_INT, 32'h00FF_FFFF);
    bus_check(ADDRESS_TRIM_SHIFT, 32'h0000_0003);
    bus_check(ADDRESS_STEP_LIMIT, 32'h1357_9BDF);
    bus_check(ADDRESS_RELOCK_LIMIT, 32'h2468_ACE0);
    bus_check(ADDRESS_PORT_ENABLE, 32'h0000_5A5A);
    bus_check(ADDRESS_STATUS_PORT, 32'h0000_0009);
    bus_check(ADDRESS_IDLE_LIMIT, 32'h7654_3210);
    for (int k = 0; k < port_count; k++) begin
        bus_check(ADDRESS_ALLOWANCE + 12'(4 * k), 32'h0100_0000 + 32'(k) * 32'h0101_0101);
    end
    config_wait("register read-back");

    step("unmapped addresses, read-only registers, sizes and idle transfers");
    foreach (ADDRESSES_UNMAPPED[i]) begin
        bus_write(ADDRESSES_UNMAPPED[i], 32'hDEAD_BEEF);
        bus_check(ADDRESSES_UNMAPPED[i], 32'h0);
    end
    bus_write(ADDRESS_ID, 32'h0);
    bus_check(ADDRESS_ID, ID_VALUE);
    bus_write(ADDRESS_ACCEPTED, 32'h1234);
    bus_write(ADDRESS_MERGED, 32'h1234);
    bus_check(ADDRESS_ACCEPTED, 32'h0);
    bus_check(ADDRESS_MERGED, 32'h0);
    bus_write(ADDRESS_CONTROL, 32'h0);
    bus_check(ADDRESS_CONTROL, 32'h0);
    bus_transfer(ADDRESS_KP, 1'b1, 32'h1111_1111, data, 3'd0);
    bus_transfer(ADDRESS_KP, 1'b1, 32'h2222_2222, data, 3'd1);
    bus_transfer(ADDRESS_KP, 1'b1, 32'h3333_3333, data, 3'd3);
    bus_transfer(ADDRESS_KP, 1'b1, 32'h4444_4444, data, 3'd2, 2'b00);
    bus_transfer(ADDRESS_KP, 1'b1, 32'h5555_5555, data, 3'd2, 2'b01);
    bus_transfer(ADDRESS_KP, 1'b1, 32'h6666_6666, data, 3'd2, 2'b10, 1'b0);
    bus_transfer(ADDRESS_KP, 1'b1, 32'h7777_7777, data, 3'd2, 2'b10, 1'b1, 1'b0);
    bus_check(ADDRESS_KP, 32'h89AB_CDEF);
    bus_transfer(ADDRESS_KP, 1'b0, 32'h0, data, 3'd0);
    expect_equal("byte read of KP", 64'(data), 64'(32'h89AB_CDEF));
    bus_transfer(ADDRESS_KP, 1'b0, 32'h0, data, 3'd1, 2'b11);
    expect_equal("halfword SEQ read of KP", 64'(data), 64'(32'h89AB_CDEF));
    bus_transfer(ADDRESS_ID, 1'b0, 32'h0, data, 3'd2, 2'b10, 1'b0);
    expect_equal("read without hsel", 64'(data !== ID_VALUE), 64'd1);
    bus_transfer(ADDRESS_ID, 1'b0, 32'h0, data, 3'd2, 2'b00);
    expect_equal("IDLE read", 64'(data !== ID_VALUE), 64'd1);
    bus_transfer(ADDRESS_ID, 1'b0, 32'h0, data, 3'd2, 2'b01);
    expect_equal("BUSY read", 64'(data !== ID_VALUE), 64'd1);
    bus_transfer(ADDRESS_ID, 1'b0, 32'h0, data, 3'd2, 2'b10, 1'b1, 1'b0);
    expect_equal("read with hready low", 64'(data !== ID_VALUE), 64'd1);

    step("write then read in back-to-back cycles");
    bus_write_then_read(ADDRESS_KI, 32'h0BAD_F00D, data);
    written_ki = 32'h0BAD_F00D;
    expect_equal("read in the data phase of a write", 64'(data), 64'(32'h0BAD_F00D));
    bus_write_then_read(ADDRESS_ALLOWANCE + 12'h3C, 32'h0300_0000, data);
    written_allowance[15] = 32'h0300_0000;
    expect_equal("read of ALLOWANCE[15] behind its write", 64'(data), 64'(32'h0300_0000));

    step("read then write in back-to-back cycles");
    bus_read_then_write(ADDRESS_KI, 32'h0FED_CBA9, data);
    written_ki = 32'h0FED_CBA9;
    expect_equal("read with a write held in its wait state", 64'(data), 64'(32'h0BAD_F00D));
    bus_check(ADDRESS_KI, 32'h0FED_CBA9);

    step("configuration status bits");
    seen_busy = 1'b0;
    seen_pending = 1'b0;
    config_write(ADDRESS_KP, RESET_KP);
    for (int i = 0; i < port_count / 2 && !seen_busy; i++) begin
        bus_read(ADDRESS_STATUS, status);
        seen_busy |= status[STATUS_CFG_BUSY];
    end
    expect_equal("STATUS.CFG_BUSY seen after a write", 64'(seen_busy), 64'd1);
    config_write(ADDRESS_KI, RESET_KI);
    bus_read(ADDRESS_STATUS, status);
    seen_pending = status[STATUS_CFG_PENDING];
    expect_equal("STATUS.CFG_PENDING after a write during a transfer", 64'(seen_pending), 64'd1);
    config_write(ADDRESS_LOCAL_STEP_FRAC, RESET_STEP_FRAC);
    config_write(ADDRESS_LOCAL_STEP_INT, RESET_STEP_INT);
    config_write(ADDRESS_TRIM_SHIFT, RESET_TRIM_SHIFT);
    config_write(ADDRESS_STEP_LIMIT, RESET_STEP_LIMIT);
    config_write(ADDRESS_RELOCK_LIMIT, RESET_RELOCK_LIMIT);
    config_write(ADDRESS_IDLE_LIMIT, RESET_IDLE_LIMIT);
    config_allowance_all(TEST_ALLOWANCE);
    config_wait("restored configuration");
    bus_read(ADDRESS_STATUS, status);
    expect_equal("STATUS when idle", 64'(status), 64'(32'h8));

    step("writes in quick succession end with the last values");
    config_write(ADDRESS_PORT_ENABLE, 32'h0001);
    config_write(ADDRESS_PORT_ENABLE, 32'h0013);
    config_write(ADDRESS_PORT_ENABLE, 32'h0F00);
    config_write(ADDRESS_PORT_ENABLE, 32'hA5A5);
    config_write(ADDRESS_STATUS_PORT, 32'd3);
    config_write(ADDRESS_STATUS_PORT, 32'd9);
    config_write(ADDRESS_STATUS_PORT, 32'd13);
    config_wait("enable burst");
    lock_ports(16'hA5A5, 64'h0000_0000_0010_0000);
    traffic_all(16'hffff, MODE_PERIODIC, 30);
    wait_cycles(600);
    finish_traffic("enable burst");
    check_servo(13, port_servo[13], "status port burst");

    step("snapshot copies hold until the next snapshot");
    bus_read(ADDRESS_MERGED, data);
    traffic_all(16'hA5A5, MODE_PERIODIC, 30);
    wait_cycles(300);
    bus_check(ADDRESS_MERGED, data);
    finish_traffic("copies held");

    step("sync samples replaced while pending");
    sync_drops_allowed = 1'b1;
    for (int i = 0; i < 4; i++) begin
        sample_at(cycle + 4 + i, 0, SAMPLE_MASTER, 64'd0, 64'h0000_0000_0010_0000);
    end
    wait_samples_sent();
    wait_cycles(100);
    check_counters("replaced samples");
    if (last_sync_dropped == 0) begin
        fail("four back-to-back samples for one port replaced none");
    end
    check_servo(0, port_servo[0], "after replaced samples");

    // The snapshot starts one cycle later in each round, so that the servo's
    // update falls before, inside and after the reads of the held state.
    step("servo state taken in one cycle while an update of port 10 lands");
    config_write(ADDRESS_STATUS_PORT, 32'd10);
    config_wait("status port 10");
    taken_before = 0;
    taken_after = 0;
    for (int delay = 0; delay < 32; delay++) begin
        sample_at(cycle + 2, 10, SAMPLE_ERROR, 64'd0, delay % 2 == 0 ? 64'h0200_0000 : -64'sh0200_0000);
        wait_samples_sent();
        state_before = port_servo_old[10];
        state_after = port_servo[10];
        wait_cycles(delay);
        snapshot("update landing");
        read_servo_status(seen);
        if (seen == state_before) begin
            taken_before++;
        end else if (seen == state_after) begin
            taken_after++;
        end else begin
            fail($sformatf("snapshot %0d cycles after a sample holds %s, neither %s nor %s", delay, servo_text(seen),
                           servo_text(state_before), servo_text(state_after)));
        end
        wait_cycles(60);
    end
    if (taken_before == 0 || taken_after == 0) begin
        fail("every snapshot fell on the same side of the servo update");
    end
    step($sformatf("%0d snapshots held the state before the update and %0d the state after", taken_before, taken_after));

    check_snapshot_port_change();

    step("first transfer after the bus reset");
    bus_reset(4);
    config_write(ADDRESS_KP, 32'h1234_5678, 1'b1);
    bus_check(ADDRESS_KP, 32'h1234_5678);
    bus_check(ADDRESS_KI, RESET_KI);
    bus_check(ADDRESS_PORT_ENABLE, 32'h0);
    bus_check(ADDRESS_MERGED, 32'h0);
    bus_reset(4);
    bus_read(ADDRESS_ID, data, 1'b1);
    expect_equal("ID read in the first cycle after the bus reset", 64'(data), 64'(ID_VALUE));
    bus_check(ADDRESS_KP, RESET_KP);
    config_wait("after the bus reset");
    configure(16'h00ff);
    lock_ports(16'h00ff);
    traffic_all(16'hffff, MODE_PERIODIC, 25);
    wait_cycles(400);
    finish_traffic("after the bus reset");
endtask

// Name the ports whose predicted offset and anchor words match those of a snapshot
function automatic string servo_owners(input servo_t seen);
    logic [127:0] words;
    logic [127:0] wanted;
    string text;
    string owners;
    string names [4];
    names = '{"OFFSET_LO", "OFFSET_HI", "ANCHOR_LO", "ANCHOR_HI"};
    words = {seen.anchor, seen.offset};
    text = "";
    for (int w = 0; w < 4; w++) begin
        owners = "";
        for (int k = 0; k < port_count; k++) begin
            wanted = {port_servo[k].anchor, port_servo[k].offset};
            if (wanted[32 * w +: 32] == words[32 * w +: 32]) begin
                owners = {owners, $sformatf(" %0d", k)};
            end
        end
        text = {text, $sformatf(" %s of port%s", names[w], owners == "" ? " none" : owners)};
    end
    return text;
endfunction

// Check that a snapshot holds the whole servo state of one of two ports
task automatic expect_servo_of(input string why, input int first, input int second, output logic took_second);
    servo_t seen;
    read_servo_status(seen);
    checks++;
    took_second = seen == port_servo[second];
    if (seen != port_servo[first] && !took_second) begin
        fail($sformatf("%s: the snapshot holds%s, expected every word of port %0d or of port %0d",
                       why, servo_owners(seen), first, second));
    end
endtask

// Change STATUS_PORT while a snapshot starts, so that the port changes
// between the reads of the servo words
task automatic check_snapshot_port_change();
    logic [15:0] locked_ports;
    logic took_new;
    int seen_new;
    locked_ports = 16'h48c8;
    step("STATUS_PORT written in the cycle after a snapshot starts");
    config_write(ADDRESS_PORT_ENABLE, 32'hffff);
    config_wait("every port enabled");
    for (int k = 0; k < port_count; k++) begin
        if (locked_ports[k]) begin
            lock_ports(16'(1) << k, 64'(k) * 64'h0000_0013_5700_0000);
        end
    end
    for (int round = 0; round < 2; round++) begin
        config_write(ADDRESS_STATUS_PORT, round == 0 ? 32'd14 : 32'd3);
        config_wait("STATUS_PORT before the snapshot");
        bus_write_pair(ADDRESS_CONTROL, 32'h1, ADDRESS_STATUS_PORT, round == 0 ? 32'd3 : 32'd14);
        wait_snapshot("snapshot beside a STATUS_PORT write");
        expect_servo_of($sformatf("snapshot as STATUS_PORT moves from %0d", round == 0 ? 14 : 3), 14, 3, took_new);
        config_wait("STATUS_PORT after the snapshot");
    end

    // The STATUS_PORT write waits behind the transfer of an ALLOWANCE write
    // and reaches the core in the middle of the snapshot for some delays.
    step("snapshot while a STATUS_PORT change waits behind a configuration transfer");
    seen_new = 0;
    for (int delay = 20; delay < 40; delay++) begin
        config_write(ADDRESS_STATUS_PORT, 32'd11);
        config_wait("STATUS_PORT 11");
        config_write(ADDRESS_ALLOWANCE + 12'h4, delay % 2 == 0 ? TEST_ALLOWANCE + 32'd1 : TEST_ALLOWANCE);
        config_write(ADDRESS_STATUS_PORT, 32'd6);
        wait_cycles(delay);
        snapshot($sformatf("snapshot %0d cycles after the STATUS_PORT write", delay));
        expect_servo_of($sformatf("snapshot %0d cycles after STATUS_PORT 11 to 6", delay), 11, 6, took_new);
        seen_new += took_new ? 1 : 0;
        config_wait("after the snapshot");
    end
    step($sformatf("%0d of 20 snapshots held port 6 and the rest port 11", seen_new));
endtask

localparam logic [11:0] ADDRESSES_UNMAPPED [8] = '{12'h00C, 12'h038, 12'h03C, 12'h080, 12'h0FC, 12'h1E8, 12'h200, 12'hFFC};

task automatic bus_write_then_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    bus_transfer(address, 1'b1, data, read_data, 3'd2, 2'b10, 1'b1, 1'b1, 1'b0, 1'b1);
endtask

task automatic bus_read_then_write(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    bus_transfer(address, 1'b0, data, read_data, 3'd2, 2'b10, 1'b1, 1'b1, 1'b0, 1'b1);
endtask

function automatic logic [15:0] enable_pattern(input int index);
    case (index % 4)
        0: return 16'hffff;
        1: return 16'hffff ^ (16'h0001 << (index % 16)) ^ (16'h0100 >> (index % 9));
        2: return 16'h5a5a ^ 16'(index * 16'h0111);
        default: return 16'hf0f7;
    endcase
endfunction

// Reset the core alone in each hclk cycle of a configuration transfer and of a snapshot
task automatic test_core_reset();
    logic [31:0] data;
    logic [15:0] pattern;
    check_conversion_vectors();
    configure(16'hffff);
    lock_ports(16'hffff);
    traffic_all(16'hffff, MODE_PERIODIC, 24);

    step("core reset in each hclk cycle of a configuration transfer");
    for (int d = 0; d < 20; d++) begin
        config_write(ADDRESS_PORT_ENABLE, 32'(enable_pattern(d + 7)));
        repeat (d) @(negedge hclk);
        core_reset(24);
        sample_at(cycle + 1, d % PORTS, SAMPLE_MASTER, 64'd0, 64'd0);
        pattern = enable_pattern(d);
        config_write(ADDRESS_PORT_ENABLE, 32'(pattern), 1'b1);
        config_wait("after the core reset");
        lock_ports(pattern);
        wait_cycles(120);
        if (d % 5 == 4) begin
            finish_traffic($sformatf("core reset %0d hclk cycles into a transfer", d));
            traffic_all(16'hffff, MODE_PERIODIC, 24);
        end
    end

    step("core reset in each hclk cycle of a snapshot");
    finish_traffic("before the snapshot sweep");
    for (int d = 0; d < 20; d++) begin
        bus_write(ADDRESS_CONTROL, 32'h1);
        repeat (d) @(negedge hclk);
        core_reset(24);
        sample_at(cycle + 1, 15 - d % PORTS, SAMPLE_MASTER, 64'd0, 64'd0);
        bus_read(ADDRESS_STATUS, data, 1'b1);
        config_wait("after the core reset in a snapshot");
        snapshot("after the core reset in a snapshot");
        bus_check(ADDRESS_MERGED, 32'h0);
        bus_check(ADDRESS_SYNC_TAKEN, 32'h0);
        bus_check(ADDRESS_ACCEPTED + 12'(4 * (d % PORTS)), 32'h0);
        bus_check(ADDRESS_ABSENT + 12'(4 * (d % PORTS)), 32'h0);
    end

    step("long core reset in mid-traffic");
    lock_ports(written_enable);
    traffic_all(16'hffff, MODE_PERIODIC, 20);
    wait_cycles(300);
    core_reset(200);
    config_wait("after the long core reset");
    lock_ports(written_enable);
    wait_cycles(300);
    finish_traffic("after the long core reset");
endtask

// Reset the bus alone in each hclk cycle of a configuration transfer and of a snapshot
task automatic test_bus_reset();
    logic [31:0] data;
    logic [15:0] pattern;
    configure(16'hffff);
    lock_ports(16'hffff);
    traffic_all(16'hffff, MODE_PERIODIC, 24);

    step("bus reset in each hclk cycle of a configuration transfer");
    for (int d = 0; d < 20; d++) begin
        config_write(ADDRESS_PORT_ENABLE, 32'(enable_pattern(d + 5)));
        repeat (d) @(negedge hclk);
        bus_reset(4);
        pattern = enable_pattern(d);
        if (d % 2 == 0) begin
            config_write(ADDRESS_PORT_ENABLE, 32'(pattern), 1'b1);
        end else begin
            bus_read(ADDRESS_KP, data, 1'b1);
            expect_equal("KP read in the first cycle after the bus reset", 64'(data), 64'(RESET_KP));
            config_write(ADDRESS_PORT_ENABLE, 32'(pattern));
        end
        config_allowance_all(TEST_ALLOWANCE);
        config_wait("after the bus reset");
        bus_check(ADDRESS_PORT_ENABLE, 32'(pattern));
        bus_check(ADDRESS_RELOCK_LIMIT, RESET_RELOCK_LIMIT);
        lock_ports(pattern);
        wait_cycles(120);
        if (d % 5 == 4) begin
            finish_traffic($sformatf("bus reset %0d hclk cycles into a transfer", d));
            traffic_all(16'hffff, MODE_PERIODIC, 24);
        end
    end

    step("bus reset in each hclk cycle of a snapshot");
    finish_traffic("before the snapshot sweep");
    for (int d = 0; d < 20; d++) begin
        bus_write(ADDRESS_CONTROL, 32'h1);
        repeat (d) @(negedge hclk);
        bus_reset(4);
        if (d % 2 == 0) begin
            bus_read(ADDRESS_MERGED, data, 1'b1);
            expect_equal("MERGED read in the first cycle after the bus reset", 64'(data), 64'd0);
            bus_read(ADDRESS_STATUS, data);
            expect_equal("SNAPSHOT_BUSY after the bus reset", 64'(data[STATUS_SNAPSHOT_BUSY]), 64'd0);
            config_wait("after the bus reset in a snapshot");
            snapshot("after the bus reset in a snapshot");
        end else begin
            bus_write(ADDRESS_CONTROL, 32'h1, 1'b1);
            wait_snapshot("snapshot written in the first cycle after the bus reset");
        end
        bus_check(ADDRESS_MERGED, 32'(records_out));
        bus_check(ADDRESS_ACCEPTED + 12'(4 * (d % PORTS)), 32'(emitted[d % PORTS]));
        config_wait("after the bus reset in a snapshot");
    end

    step("long bus reset in mid-traffic");
    configure(16'hffff);
    lock_ports(16'hffff);
    traffic_all(16'hffff, MODE_PERIODIC, 20);
    wait_cycles(300);
    bus_reset(40);
    configure(16'hffff);
    lock_ports(16'hffff);
    wait_cycles(300);
    finish_traffic("after the long bus reset");
endtask

// Reset both domains together and access the bus in the first cycle after each release
task automatic both_resets(input int bus_cycles);
    real start_ns;
    logic [31:0] data;
    @(negedge hclk);
    start_ns = $realtime;
    bus_reset_begin();
    core_reset_begin();
    repeat (bus_cycles) @(negedge hclk);
    if ($realtime - start_ns >= core_period_ns * 24) begin
        core_reset_end();
        bus_reset_end();
        config_write(ADDRESS_PORT_ENABLE, 32'hffff, 1'b1);
    end else begin
        bus_reset_end();
        config_write(ADDRESS_PORT_ENABLE, 32'hffff, 1'b1);
        #(core_period_ns * 24 - ($realtime - start_ns));
        core_reset_end();
        bus_read(ADDRESS_PORT_ENABLE, data, 1'b1);
        expect_equal("PORT_ENABLE read in the first cycle after the core reset", 64'(data), 64'(32'hffff));
    end
endtask

task automatic test_both_resets();
    logic [31:0] data;
    configure(16'hffff);
    lock_ports(16'hffff);
    traffic_all(16'hffff, MODE_PERIODIC, 24);

    step("both resets in each hclk cycle of a configuration transfer");
    for (int d = 0; d < 20; d++) begin
        config_write(ADDRESS_PORT_ENABLE, 32'(enable_pattern(d)));
        repeat (d) @(negedge hclk);
        both_resets(d % 2 == 0 ? 4 : 11);
        bus_check(ADDRESS_PORT_ENABLE, 32'hffff);
        config_allowance_all(TEST_ALLOWANCE);
        config_wait("after both resets");
        lock_ports(16'hffff);
        wait_cycles(100);
        if (d % 5 == 4) begin
            finish_traffic($sformatf("both resets %0d hclk cycles into a transfer", d));
            traffic_all(16'hffff, MODE_PERIODIC, 24);
        end
    end

    step("both resets in each hclk cycle of a snapshot");
    finish_traffic("before the snapshot sweep");
    for (int d = 0; d < 20; d++) begin
        bus_write(ADDRESS_CONTROL, 32'h1);
        repeat (d) @(negedge hclk);
        both_resets(d % 2 == 0 ? 4 : 11);
        config_wait("after both resets in a snapshot");
        snapshot("after both resets in a snapshot");
        bus_check(ADDRESS_MERGED, 32'h0);
        bus_check(ADDRESS_SYNC_TAKEN, 32'h0);
    end
    bus_read(ADDRESS_STATUS, data);
    expect_equal("STATUS after the sweeps", 64'(data), 64'(32'h8));
    config_allowance_all(TEST_ALLOWANCE);
    config_wait("final configuration");
    lock_ports(16'hffff);
    traffic_all(16'hffff, MODE_PERIODIC, 24);
    wait_cycles(300);
    finish_traffic("after both resets");
endtask

// Servo: sample burst, acquisition from an unsynchronized start, backward steps
task automatic test_servo();
    int rows;
    servo_t wanted;
    gains_t gains;
    logic [63:0] local_time;
    logic [63:0] master_time;
    check_conversion_vectors();

    step("sixteen back-to-back samples, each repeated");
    configure(16'hffff);
    sync_drops_allowed = 1'b1;
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
        for (int k = 0; k < port_count; k++) begin
            sample_at(cycle + 4 + 16 * repeat_index + k, k, SAMPLE_MASTER, 64'd0, 64'(k) << 12);
        end
    end
    wait_samples_sent();
    wait_cycles(120);
    for (int k = 0; k < port_count; k++) begin
        check_servo(k, port_servo[k], "sample burst");
    end
    traffic_all(16'hffff, MODE_PERIODIC, 30);
    wait_cycles(500);
    finish_traffic("sample burst");
    sync_drops_allowed = 1'b0;

    step("servo from an unsynchronized start: overshoot, clamps, saturation and relock");
    configure(16'h0000);
    config_write(ADDRESS_PORT_ENABLE, 32'h0020);
    config_wait("port 5 alone");
    for (int i = 0; i < 32; i++) begin
        servo_rows[i] = '1;
    end
    $readmemh("tests/cases/servo_steps.hex", servo_rows);
    set_local(5, servo_rows[0][319:256] - cycles_to_units(300));
    traffic(5, MODE_PERIODIC, 26);
    rows = 0;
    for (int i = 0; i < 32 && servo_rows[i] !== '1; i++) begin
        gains.kp = servo_rows[i][447:416];
        gains.ki = servo_rows[i][415:384];
        gains.step_limit = servo_rows[i][383:352];
        gains.relock_limit = servo_rows[i][351:320];
        local_time = servo_rows[i][319:256];
        master_time = servo_rows[i][255:192];
        wanted.offset = servo_rows[i][191:128];
        wanted.anchor = servo_rows[i][127:64];
        wanted.rate = servo_rows[i][63:32];
        wanted.locked = servo_rows[i][0];
        if (gains != core_gains) begin
            config_write(ADDRESS_KP, gains.kp);
            config_write(ADDRESS_KI, gains.ki);
            config_write(ADDRESS_STEP_LIMIT, gains.step_limit);
            config_write(ADDRESS_RELOCK_LIMIT, gains.relock_limit);
            config_wait("servo gains");
        end
        if (!earlier(local_now[5], local_time - CYCLE_UNITS)) begin
            fail($sformatf("servo step %0d: the bench fell behind its sample schedule", i));
        end
        while (earlier(local_now[5], local_time)) begin
            @(negedge clk_core);
        end
        sample_at(cycle, 5, SAMPLE_ANCHOR, local_time, master_time);
        wait_samples_sent();
        if (port_servo[5] != wanted) begin
            fail($sformatf("servo step %0d: the bench predicts %p, the reference model %p", i, port_servo[5], wanted));
        end
        wait_cycles(60);
        check_servo(5, wanted, $sformatf("servo step %0d", i));
        rows++;
    end
    step($sformatf("%0d servo steps agree with the reference model", rows));

    // Restart the output order check, since the vectors leave the last record in another time frame.
    // Set the short limit while records still flow, so that the idle time that follows runs under it.
    config_write(ADDRESS_IDLE_LIMIT, 32'd200);
    config_wait("short idle limit");
    finish_traffic("servo steps");
    wait_cycles(100);
    config_write(ADDRESS_IDLE_LIMIT, RESET_IDLE_LIMIT);

    step("backward steps at the 25GbE record spacing");
    config_write(ADDRESS_KP, RESET_KP);
    config_write(ADDRESS_KI, RESET_KI);
    config_write(ADDRESS_STEP_LIMIT, RESET_STEP_LIMIT);
    config_write(ADDRESS_RELOCK_LIMIT, RESET_RELOCK_LIMIT);
    configure(16'hffff);
    lock_ports(16'hffff);
    for (int k = 0; k < port_count; k++) begin
        traffic_spacing[k] = SPACING_25GBE;
        traffic_stamp[k] = local_now[k] + cycles_to_units(k);
        traffic(k, MODE_SPACED);
    end
    for (int round = 0; round < 3; round++) begin
        if (round == 1) begin
            config_write(ADDRESS_STEP_LIMIT, 32'hFFFF_FFFF);
            config_wait("step limit above the cap");
        end else if (round == 2) begin
            config_write(ADDRESS_STEP_LIMIT, 32'h0008_0000);
            config_wait("step limit below the cap");
        end
        for (int k = 0; k < port_count; k++) begin
            sample_at(cycle + 2, k, SAMPLE_ERROR, 64'd0, -64'sh0100_0000);
            wait_samples_sent();
            wait_cycles(45);
        end
    end
    wait_cycles(200);
    finish_traffic("backward steps");
    for (int k = 0; k < port_count; k++) begin
        if (late_expected[k] != 0) begin
            fail($sformatf("port %0d dropped records as late after a backward step", k));
        end
    end
endtask

// Times near the wrap: start near 2^64 - 2^40 and cross the wrap with traffic
task automatic test_wrap();
    step("lock near 2^64 - 2^40 with the reset allowance");
    set_master(64'hFFFF_FF00_0000_0000 + 64'h1234_5678);
    set_local(3, 64'hFFFF_FFFF_FFFF_FFFF - cycles_to_units(900));
    set_local(4, 64'h0000_0000_0000_1000);
    set_local(9, 64'h7FFF_FFFF_FFFF_FFFF - cycles_to_units(1500));
    config_write(ADDRESS_PORT_ENABLE, 32'hffff);
    config_wait("enable all");
    lock_ports(16'hffff);
    traffic_all(16'hffff, MODE_PERIODIC, 20);
    wait_cycles(1500);

    step("relock every port just before the wrap of common time");
    set_master(64'h0 - cycles_to_units(1200));
    lock_ports(16'hffff);
    wait_cycles(2200);
    if (earlier(master_now, 64'h0) || earlier(64'h0000_0100_0000_0000, master_now)) begin
        fail("the wrap test did not cross the wrap of master time");
    end
    finish_traffic("across the wrap");
endtask

// Send lone records through each port with every other port absent, six of
// them 47 cycles apart so that one meets each slot of the six-cycle frame. The four
// normalizers are copies of one partition, so the fastest record of a local
// port must take equally long in each of them.
task automatic check_lone_latency();
    int fastest [PORTS];
    for (int k = 0; k < port_count; k++) begin
        config_write(ADDRESS_PORT_ENABLE, 32'(1) << k);
        config_wait($sformatf("port %0d alone", k));
        lock_ports(16'(1) << k);
        fastest[k] = 1000;
        for (int i = 0; i < 6; i++) begin
            latency_last[k] = -1;
            send_record(k, local_now[k]);
            wait_cycles(47);
            if (latency_last[k] < 0) begin
                fail($sformatf("a lone record of port %0d took more than 47 cycles", k));
            end else if (latency_last[k] < fastest[k]) begin
                fastest[k] = latency_last[k];
            end
        end
        if (k >= 4 && fastest[k] != fastest[k % 4]) begin
            fail($sformatf("the fastest lone record of port %0d took %0d cycles, of port %0d %0d", k, fastest[k], k % 4, fastest[k % 4]));
        end
    end
    step($sformatf("fastest lone records of local ports 0 to 3: %0d, %0d, %0d and %0d cycles",
                   fastest[0], fastest[1], fastest[2], fastest[3]));
    finish_traffic("lone records");
endtask

// Merge: ties, idle and disabled ports, late records, full FIFO, drain and a late enable
task automatic test_merge();
    int longest;
    int run;
    int low_cycles;
    int longest_low;
    step("lone records through every port");
    check_lone_latency();
    configure(16'hffff);
    lock_ports(16'hffff);

    step("ties between all sixteen ports");
    traffic_all(16'hffff, MODE_PERIODIC, 40);
    for (int k = 0; k < port_count; k++) begin
        traffic_next[k] = cycle + 2;
    end
    wait_cycles(800);
    traffic_stop();

    step("idle and disabled ports");
    config_write(ADDRESS_PORT_ENABLE, 32'hffff & ~32'h4084);
    config_wait("ports 2, 7 and 14 disabled");
    traffic_all(16'hfdf7, MODE_PERIODIC, 17);
    wait_cycles(600);
    traffic_stop();

    step("late records: old, out of order and behind a future record");
    traffic(5, MODE_PERIODIC, 20, int'(64'(core_allowance[5]) / CYCLE_UNITS) + 200, 10);
    send_record(6, local_now[6] + cycles_to_units(400));
    send_record(8, local_now[8]);
    wait_cycles(40);
    send_record(8, local_now[8] - cycles_to_units(80));
    traffic(6, MODE_PERIODIC, 20, 0, 10);
    wait_cycles(300);
    lock_ports(16'h0040);
    traffic(6, MODE_PERIODIC, 20, 0, 30);
    wait_cycles(700);
    finish_traffic("late records");

    step("every FIFO full behind a port with a long allowance");
    config_write(ADDRESS_PORT_ENABLE, 32'hffff);
    config_write(ADDRESS_ALLOWANCE + 12'(4 * 12), 32'h1000_0000);
    config_wait("port 12 holds the merge");
    lock_ports(16'h4084);
    traffic_all(16'hefff, MODE_SATURATE);
    longest_low = 0;
    low_cycles = 0;
    repeat (2400) begin
        @(negedge clk_core);
        low_cycles = (cap_ready & 16'hefff) === 16'h0 ? low_cycles + 1 : 0;
        longest_low = low_cycles > longest_low ? low_cycles : longest_low;
    end
    if (longest_low < 20) begin
        fail($sformatf("the fifteen busy ports were all held off for at most %0d cycles while their FIFOs had to fill", longest_low));
    end
    for (int k = 0; k < port_count; k++) begin
        traffic(k, MODE_OFF);
    end
    config_write(ADDRESS_PORT_ENABLE, 32'hffff & ~32'h1000);
    config_wait("port 12 disabled");
    finish_traffic("every FIFO full");
    config_write(ADDRESS_PORT_ENABLE, 32'hffff);
    config_write(ADDRESS_ALLOWANCE + 12'(4 * 12), HOLD_ALLOWANCE);
    config_wait("port 12 holds the merge again");
    lock_ports(16'h1000);

    step("full FIFO and no credits for one port");
    traffic(3, MODE_SATURATE);
    longest_low = 0;
    low_cycles = 0;
    repeat (800) begin
        @(negedge clk_core);
        low_cycles = cap_ready[3] === 1'b0 ? low_cycles + 1 : 0;
        longest_low = low_cycles > longest_low ? low_cycles : longest_low;
    end
    if (longest_low < 50) begin
        fail($sformatf("cap_ready[3] was low for at most %0d cycles while its FIFO had to fill", longest_low));
    end
    traffic(3, MODE_OFF);

    step("one port alone drains its backlog at one record per cycle");
    config_write(ADDRESS_PORT_ENABLE, 32'hffff & ~32'h1000);
    longest = 0;
    run = 0;
    fork
        config_wait("port 12 disabled");
        repeat (1200) begin
            @(negedge clk_core);
            run = out_valid === 1'b1 && out_port == 4'd3 ? run + 1 : 0;
            longest = run > longest ? run : longest;
        end
    join
    if (longest < 128) begin
        fail($sformatf("port 3 drained its backlog in runs of at most %0d records a cycle", longest));
    end
    step($sformatf("port 3 drained %0d records on consecutive cycles", longest));
    finish_traffic("backlog drain");

    step("credits returning while records trickle in");
    config_write(ADDRESS_PORT_ENABLE, 32'hffff);
    config_wait("port 12 enabled again");
    lock_ports(16'h1000);
    traffic(10, MODE_PERIODIC, 9);
    wait_cycles(1500);
    config_write(ADDRESS_ALLOWANCE + 12'(4 * 12), 32'h0030_0000);
    config_wait("port 12 holds a few records");
    wait_cycles(600);
    config_write(ADDRESS_ALLOWANCE + 12'(4 * 12), TEST_ALLOWANCE);
    config_wait("port 12 back to the test allowance");
    finish_traffic("trickle");

    step("a port enabled in mid-traffic");
    config_write(ADDRESS_PORT_ENABLE, 32'hffff & ~32'h0200);
    config_wait("port 9 disabled");
    traffic_all(16'hffff, MODE_PERIODIC, 20);
    wait_cycles(300);
    config_write(ADDRESS_PORT_ENABLE, 32'hffff);
    config_wait("port 9 enabled");
    wait_cycles(100);
    lock_ports(16'h0200);
    wait_cycles(400);
    finish_traffic("port enabled in mid-traffic");

    bench_start();
    check_drain_beside_absent(3, 12, 9, 1'b0);
    check_drain_beside_absent(3, 12, 9, 1'b1);
endtask

// Release a backlog while a port that does not take part receives a record in every cycle
task automatic check_drain_beside_absent(input int port, input int holder, input int idle, input logic was_enabled);
    logic [15:0] pair;
    string history;
    int backlog;
    int first;
    int last;
    int count;
    int waited;
    pair = (16'(1) << port) | (16'(1) << holder);
    history = was_enabled ? "disabled after its lock" : "never enabled";
    step($sformatf("backlog of port %0d beside port %0d, %s, with a record at port %0d in every cycle",
                   port, idle, history, idle));
    configure(pair | (was_enabled ? 16'(1) << idle : 16'h0));
    config_write(ADDRESS_ALLOWANCE + 12'(4 * holder), 32'hFFFF_FFFF);
    config_wait($sformatf("port %0d holds the merge", holder));
    lock_ports(pair | (was_enabled ? 16'(1) << idle : 16'h0));
    if (was_enabled) begin
        config_write(ADDRESS_PORT_ENABLE, 32'(pair));
        config_wait($sformatf("port %0d disabled", idle));
    end

    // Fill the port's FIFO behind the holding port
    traffic(port, MODE_SATURATE);
    traffic(idle, MODE_SATURATE);
    wait_cycles(1500);
    traffic(port, MODE_OFF);
    backlog = transferred[port] - emitted[port];

    // Release it and measure the drain
    config_write(ADDRESS_PORT_ENABLE, 32'(1) << port);
    first = -1;
    last = -1;
    count = 0;
    waited = 0;
    fork
        config_wait($sformatf("port %0d alone", port));
        while (waited < 2000 && (first < 0 || cycle - last < 200)) begin
            @(negedge clk_core);
            waited++;
            if (out_valid === 1'b1 && out_port == 4'(port)) begin
                first = first < 0 ? cycle : first;
                last = cycle;
                count++;
            end
        end
    join
    step($sformatf("%0d records of port %0d left in %0d cycles, %0d of them without a record",
                   count, port, last - first + 1, last - first + 1 - count));
    if (count < backlog) begin
        fail($sformatf("port %0d held a backlog of %0d records and %0d of them left", port, backlog, count));
    end
    if (last - first + 1 != count) begin
        fail($sformatf("port %0d's backlog left with %0d cycles of out_valid = 0 while port %0d received records",
                       port, last - first + 1 - count, idle));
    end
    traffic(idle, MODE_OFF);
    finish_traffic("backlog beside an absent port");
endtask

// Ports at -100 and +100 ppm and beyond, idle between samples, and a busy port whose records trail its samples
task automatic test_drift();
    localparam int INTERVAL = 2048;
    int ppm [PORTS];
    logic [15:0] drifting;
    ppm = '{0, -100, 100, -1000, 1000, 0, 1000, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    drifting = 16'h005e;
    for (int k = 0; k < port_count; k++) begin
        local_step[k] = step_for_ppm(ppm[k]);
    end
    // Take the largest proportional gain and no integral gain, so that the offsets follow the drift
    // and the rates stay 0. A trim shift of 11 closes the step error in one 2048-cycle interval.
    config_write(ADDRESS_KP, 32'h7FFF_FFFF);
    config_write(ADDRESS_KI, 32'h0);
    config_write(ADDRESS_TRIM_SHIFT, 32'd11);
    configure(drifting | 16'h0001);
    lock_ports(drifting | 16'h0001);
    probe_port = 0;
    // Allow the allowance, the 14-cycle bound budget, the slot frame, four node levels and the
    // merge and output registers, with a few cycles for the drifting clocks.
    probe_limit = int'(64'(TEST_ALLOWANCE) / CYCLE_UNITS) + 40;
    traffic(0, MODE_PERIODIC, 50);

    step("samples every 2048 cycles, records only after each sample");
    for (int interval = 0; interval < 6; interval++) begin
        for (int k = 1; k < port_count; k++) begin
            if (drifting[k]) begin
                sample_at(cycle + 2 + k, k, SAMPLE_MASTER, 64'd0, 64'd0);
            end
        end
        wait_samples_sent();
        for (int k = 1; k < 5; k++) begin
            traffic(k, MODE_PERIODIC, 26, 0, 30);
        end
        if (interval == 0) begin
            step("port 6 busy, its records 20 cycles behind its local time");
            traffic(6, MODE_PERIODIC, 26, 20);
        end
        if (interval == 3) begin
            step("port 6 idle");
            traffic(6, MODE_OFF);
        end
        wait_cycles(INTERVAL - 10);
    end
    step($sformatf("probe records took at most %0d cycles", probe_worst));
    finish_traffic("drifting ports");
    for (int k = 0; k < port_count; k++) begin
        if (late_expected[k] != 0) begin
            fail($sformatf("port %0d dropped records as late while it drifts", k));
        end
    end
endtask

// Count a port's records dropped as late or by the output stage, as the last snapshot holds them
task automatic read_drops(input int port, output logic [31:0] total);
    logic [31:0] late;
    bus_read(ADDRESS_LATE + 12'(4 * port), late);
    total = late + last_output_dropped;
endtask

// Output stage: the idle restart, drops after a late join, and the check turned off
task automatic test_output();
    logic [31:0] dropped;
    logic [31:0] dropped_after;
    int vanished_before;
    step("a record far later than the last one after the idle limit");
    config_write(ADDRESS_IDLE_LIMIT, 32'd300);
    configure(16'h0004);
    lock_ports(16'h0004);
    traffic(2, MODE_PERIODIC, 30, 0, 5);
    wait_cycles(600);
    lock_ports(16'h0004, 64'h8000_0100_0000_0000);
    traffic(2, MODE_PERIODIC, 30, 0, 5);
    wait_cycles(400);
    finish_traffic("idle restart");

    step("an idle limit lowered during an idle time restarts the order check");
    config_write(ADDRESS_IDLE_LIMIT, RESET_IDLE_LIMIT);
    config_wait("reset idle limit");
    traffic(2, MODE_PERIODIC, 30, 0, 5);
    wait_cycles(500);
    config_write(ADDRESS_IDLE_LIMIT, 32'd300);
    config_wait("idle limit 300");
    wait_cycles(50);
    lock_ports(16'h0004, 64'h0000_0200_0000_0000);
    traffic(2, MODE_PERIODIC, 30, 0, 5);
    wait_cycles(180);
    finish_traffic("idle limit lowered");

    step("a small idle limit keeps the order check while records flow");
    config_write(ADDRESS_IDLE_LIMIT, 32'd200);
    config_wait("idle limit 200");
    traffic(2, MODE_PERIODIC, 30, 0, 5);
    wait_cycles(150);
    output_drops_allowed = 1'b1;
    may_drop_output[2] = 1'b1;
    read_drops(2, dropped);
    lock_ports(16'h0004, 64'h8000_0300_0000_0000);

    // Send the records close together, because late drops never reach the output
    // stage and leave its idle count running.
    traffic(2, MODE_PERIODIC, 10, 0, 5);
    wait_cycles(180);
    finish_traffic("jump within the idle limit");
    read_drops(2, dropped_after);
    expect_equal("records dropped as late or at the output after a jump within the idle limit",
                 64'(dropped_after - dropped), 64'd5);
    may_drop_output[2] = 1'b0;

    step("a port that joins below what has left");
    config_write(ADDRESS_RELOCK_LIMIT, 32'h0040_0000);
    configure(16'h0003);
    lock_ports(16'h0003);
    traffic(0, MODE_PERIODIC, 20);
    traffic(1, MODE_PERIODIC, 20);
    wait_cycles(300);
    may_drop_output[1] = 1'b1;
    read_drops(1, dropped);
    lock_ports(16'h0002, -64'sh00C0_0000);
    wait_cycles(400);
    finish_traffic("late join");
    read_drops(1, dropped_after);
    if (dropped_after == dropped) begin
        fail("a port that joined 192 ns behind the output lost no records as late or at the output stage");
    end
    may_drop_output[1] = 1'b0;

    step("an idle limit of 0 turns the order check off");
    config_write(ADDRESS_IDLE_LIMIT, 32'd0);
    config_wait("idle limit 0");
    dropped = last_output_dropped;
    traffic(0, MODE_PERIODIC, 20);
    traffic(1, MODE_PERIODIC, 20);
    wait_cycles(300);
    vanished_before = vanished[1];
    lock_ports(16'h0002, -64'sh0180_0000);
    wait_cycles(400);
    finish_traffic("order check off");

    // The join still discards the records that port 1 held, and only those may be dropped
    if (int'(last_output_dropped - dropped) > vanished[1] - vanished_before) begin
        fail($sformatf("with the order check off the output stage dropped %0d records, and port 1 held at most %0d at its join",
                       last_output_dropped - dropped, vanished[1] - vanished_before));
    end
    dropped = last_output_dropped;

    step("a small idle limit lets a late join through after an idle time");
    config_write(ADDRESS_IDLE_LIMIT, 32'd200);
    config_wait("idle limit 200");
    traffic(0, MODE_PERIODIC, 20, 0, 10);
    wait_cycles(250);
    traffic_stop();
    drain("port 0 alone");
    wait_cycles(300);
    lock_ports(16'h0002, -64'sh0240_0000);
    traffic(1, MODE_PERIODIC, 20, 0, 10);
    wait_cycles(400);
    finish_traffic("small idle limit");
    expect_equal("OUTPUT_DROPPED after a join behind an idle output", 64'(last_output_dropped), 64'(dropped));
endtask

// Sync samples for every enabled port, spaced between two limits, at master time plus a shift
int          sampling_low = 0;
int          sampling_high = 0;
int          sample_due [PORTS];
int          sample_index = 0;
logic [63:0] sampling_shift = '0;
logic        sampler_running = 1'b0;

function automatic int sample_spacing(input int port);
    logic [63:0] mixed;
    sample_index++;
    mixed = 64'(sample_index) * 64'd2654435761 + 64'(port) * 64'd40503 + 64'(seed) * 64'd977;
    return sampling_low + int'(mixed % 64'(sampling_high - sampling_low + 1));
endfunction

task automatic sampler();
    forever begin
        @(negedge clk_core);
        if (sampling_low > 0) begin
            for (int k = 0; k < port_count; k++) begin
                if (core_enable[k] && cycle >= sample_due[k]) begin
                    sample_at(cycle + 1, k, SAMPLE_MASTER, 64'd0, sampling_shift);
                    sample_due[k] = cycle + sample_spacing(k);
                end
            end
        end
    end
endtask

task automatic start_sampling(input int low, input int high);
    sampling_low = low;
    sampling_high = high;
    sampling_shift = 64'd0;
    for (int k = 0; k < port_count; k++) begin
        sample_due[k] = cycle + sample_spacing(k);
    end
    if (!sampler_running) begin
        sampler_running = 1'b1;
        fork
            sampler();
        join_none
    end
endtask

// Send one record every 25.2 cycles on each port, stamped when it reaches the pins
task automatic line_rate_traffic(input logic [15:0] ports);
    for (int k = 0; k < port_count; k++) begin
        if (ports[k]) begin
            traffic_spacing[k] = SPACING_25GBE;
            traffic_stamp[k] = local_now[k] + cycles_to_units((k * 11) % 25);
            traffic(k, MODE_SPACED);
        end
    end
endtask

// Start a measurement of how long line-rate records wait at the pins
function automatic void watch_waits(input int limit);
    wait_limit = limit;
    wait_reported = 1'b0;
    for (int k = 0; k < port_count; k++) begin
        wait_worst[k] = 0;
        wait_worst_cycle[k] = cycle;
    end
endfunction

// Report the measurement and check the ports that the first report did not name
task automatic check_waits(input string why);
    int worst;
    int worst_port;
    logic [15:0] over;
    worst = 0;
    worst_port = 0;
    over = '0;
    for (int k = 0; k < port_count; k++) begin
        over[k] = wait_worst[k] > wait_limit;
        if (wait_worst[k] > worst) begin
            worst = wait_worst[k];
            worst_port = k;
        end
    end
    step($sformatf("%s: records waited at most %0d cycles at the pins (port %0d, cycle %0d)", why, worst, worst_port,
                   wait_worst_cycle[worst_port]));
    if (over != 0) begin
        fail($sformatf("%s: records of ports 0x%04h waited more than %0d cycles at the pins", why, over, wait_limit));
    end
    wait_limit = 0;
endtask

// Longest waits at the pins, without a step and across one
localparam logic [63:0] MICROSECOND = 64'd65536000;
localparam int LINE_RATE_WAIT = 25;
localparam int RELOCK_WAIT = 40;

// Step master time back while sixteen ports run at line rate, so that each
// port relocks at its next sample
task automatic relock_after_step(input int low, input int high, input int step_ns,
                                input logic [31:0] idle_limit = RESET_IDLE_LIMIT);
    logic [63:0] step_units;
    int step_cycle;
    int first;
    int last;
    int waited;
    logic all_relocked;
    step_units = 64'(step_ns) * 64'd65536;
    step($sformatf("sixteen ports at line rate, samples %0d to %0d cycles apart, IDLE_LIMIT %0d", low, high, idle_limit));
    config_write(ADDRESS_IDLE_LIMIT, idle_limit);
    configure(16'hffff, RESET_ALLOWANCE);
    lock_ports(16'hffff);
    line_rate_traffic(16'hffff);
    start_sampling(low, high);
    watch_waits(LINE_RATE_WAIT);
    wait_cycles(2500);
    check_waits("no step");

    step($sformatf("master time steps back by %0d ns", step_ns));
    sampling_shift = -step_units;
    step_cycle = cycle;
    watch_waits(RELOCK_WAIT);
    waited = 0;
    do begin
        @(negedge clk_core);
        waited++;
        all_relocked = 1'b1;
        for (int k = 0; k < port_count; k++) begin
            all_relocked &= last_relock[k] > step_cycle;
        end
    end while (!all_relocked && waited < high + 1000);
    first = cycle;
    last = 0;
    for (int k = 0; k < port_count; k++) begin
        if (last_relock[k] <= step_cycle) begin
            fail($sformatf("port %0d did not relock after the step", k));
        end
        first = last_relock[k] < first ? last_relock[k] : first;
        last = last_relock[k] > last ? last_relock[k] : last;
    end
    step($sformatf("every port relocked, the first %0d and the last %0d cycles after the step",
                   first - step_cycle, last - step_cycle));

    // Run until the new scale has passed the last record of the old one
    wait_cycles(int'(step_units / CYCLE_UNITS) + 600);
    check_waits($sformatf("step of %0d ns", step_ns));
    sampling_low = 0;
    wait_cycles(600);
    finish_traffic($sformatf("step of %0d ns", step_ns));
endtask

// Bring the next samples of some ports forward and wait until every one has relocked
task automatic relock_soon(input logic [15:0] ports);
    int start;
    int when;
    logic all_relocked;
    start = cycle;
    when = cycle + 20;
    for (int k = 0; k < port_count; k++) begin
        if (ports[k]) begin
            sample_due[k] = when;
            when += 97;
        end
    end
    do begin
        @(negedge clk_core);
        all_relocked = 1'b1;
        for (int k = 0; k < port_count; k++) begin
            all_relocked &= !ports[k] || last_relock[k] > start;
        end
    end while (!all_relocked && cycle < when + 200);
    for (int k = 0; k < port_count; k++) begin
        if (ports[k] && last_relock[k] <= start) begin
            fail($sformatf("port %0d did not relock at its sample", k));
        end
    end
    step($sformatf("ports 0x%04h relocked back, the others not yet", ports));
endtask

// Step master time back while the output stage holds no time, after IDLE_LIMIT has expired
task automatic relock_after_idle(input logic [15:0] ports, input logic [31:0] idle_limit);
    step($sformatf("sixteen ports at line rate, IDLE_LIMIT %0d", idle_limit));
    config_write(ADDRESS_IDLE_LIMIT, idle_limit);
    configure(16'hffff, RESET_ALLOWANCE);
    lock_ports(16'hffff);
    line_rate_traffic(16'hffff);
    start_sampling(20000, 45000);
    watch_waits(LINE_RATE_WAIT);
    wait_cycles(1500);
    check_waits("before the idle time");

    // Stop until the output stage has dropped its time
    step($sformatf("traffic stops for %0d cycles", idle_limit + 500));
    traffic_stop();
    wait_cycles(int'(idle_limit) + 500);
    if (last_out_valid) begin
        fail("the output stage still holds a time after IDLE_LIMIT");
    end

    // Step back and resume once some ports have relocked
    sampling_shift = -(64'd20 * MICROSECOND);
    relock_soon(ports);
    line_rate_traffic(16'hffff);
    watch_waits(RELOCK_WAIT);
    wait_cycles(4000);
    check_waits("relocked after the idle time");
    sampling_low = 0;
    finish_traffic("relocked after the idle time");
endtask

// Step master time back during an idle time that IDLE_LIMIT does not end
// The idle time is longer than the step, so the relocked ports are not behind the last time
// out, which stood still. They are behind the merge's passed time, which rose with the bounds.
task automatic relock_during_idle(input logic [15:0] ports, input int idle);
    step($sformatf("sixteen ports at line rate, IDLE_LIMIT %0d", RESET_IDLE_LIMIT));
    config_write(ADDRESS_IDLE_LIMIT, RESET_IDLE_LIMIT);
    configure(16'hffff, RESET_ALLOWANCE);
    lock_ports(16'hffff);
    line_rate_traffic(16'hffff);
    watch_waits(LINE_RATE_WAIT);
    wait_cycles(1500);
    check_waits("before the idle time");

    // Stop for less than IDLE_LIMIT, so that the order check keeps its time
    step($sformatf("traffic stops for %0d cycles", idle));
    traffic_stop();
    wait_cycles(idle);
    if (!last_out_valid) begin
        fail("the output stage dropped its time within IDLE_LIMIT");
    end

    // Step back and resume once some ports have relocked
    // Sampling starts only now, so that no other port relocks before the traffic ends.
    start_sampling(20000, 45000);
    sampling_shift = -(64'd20 * MICROSECOND);
    relock_soon(ports);
    line_rate_traffic(16'hffff);
    watch_waits(RELOCK_WAIT);
    wait_cycles(4000);
    check_waits("relocked during the idle time");
    sampling_low = 0;
    finish_traffic("relocked during the idle time");
endtask

// Relock some ports back after a core reset, before any record has left
task automatic relock_after_core_reset(input logic [15:0] ports);
    step("sixteen ports at line rate before a core reset");
    configure(16'hffff, RESET_ALLOWANCE);
    lock_ports(16'hffff);
    line_rate_traffic(16'hffff);
    wait_cycles(600);
    finish_traffic("before the core reset");

    step("core reset, then every port locked");
    core_reset();
    config_wait("after the core reset");
    lock_ports(16'hffff);
    start_sampling(20000, 45000);
    sampling_shift = -(64'd20 * MICROSECOND);
    relock_soon(ports);
    if (records_out != 0) begin
        fail($sformatf("%0d records left before the traffic", records_out));
    end

    step("sixteen ports at line rate after the relock");
    line_rate_traffic(16'hffff);
    watch_waits(RELOCK_WAIT);
    wait_cycles(4000);
    check_waits("relocked before the first record");
    sampling_low = 0;
    finish_traffic("relocked before the first record");
endtask

// Relock one port 20 us ahead with a wrong sample, then back with the next
task automatic relock_ahead_and_back(input int port);
    int wrong_cycle;
    int right_cycle;
    step($sformatf("port %0d relocked 20 us ahead and back 500 cycles later", port));
    configure(16'hffff, RESET_ALLOWANCE);
    lock_ports(16'hffff);
    line_rate_traffic(16'hffff);
    start_sampling(450, 900);
    watch_waits(LINE_RATE_WAIT);
    wait_cycles(2000);
    check_waits("before the wrong sample");
    watch_waits(RELOCK_WAIT);

    // Send the wrong sample between the port's own samples
    sample_due[port] = cycle + 1000;
    wrong_cycle = cycle;
    sample_at(cycle + 1, port, SAMPLE_MASTER, 64'd0, 64'd20 * MICROSECOND);
    while (last_relock[port] <= wrong_cycle) begin
        @(negedge clk_core);
    end
    sample_due[port] = cycle + 500;
    right_cycle = cycle;
    while (last_relock[port] <= right_cycle) begin
        @(negedge clk_core);
    end
    step($sformatf("port %0d relocked back %0d cycles after the wrong sample", port, last_relock[port] - wrong_cycle));

    // Follow the records that the port takes once the correct state is in use
    watch_port = port;
    watch_from = window_end[port] + 1;
    watch_taken = 0;
    watch_left = 0;
    wait_cycles(5000);
    check_waits($sformatf("port %0d back from 20 us ahead", port));
    sampling_low = 0;
    finish_traffic("relock ahead and back");
    if (watch_left != watch_taken || watch_taken < 100) begin
        fail($sformatf("port %0d took %0d records after it relocked back, and %0d of them left on out_*",
                       port, watch_taken, watch_left));
    end
    step($sformatf("%0d of %0d records taken after the relock back left on out_*", watch_left, watch_taken));
    watch_port = -1;
endtask

// Relock a port back while its records wait behind a holder
// The holder sends nothing until every record that may pass the port's new ones has been
// taken: the sample reaches the normalizer at the third edge, the servo serves it within 40
// cycles, the first bound slot follows within 6 and that bound reaches the merge within 14.
localparam logic [31:0] REJOIN_RELOCK_LIMIT = 32'h00C0_0000;
localparam logic [31:0] REJOIN_HOLD_ALLOWANCE = 32'h0200_0000;
localparam int REJOIN_CUTOFF = 64;
localparam int REJOIN_SPREAD = 40;

task automatic rejoin_setup(input int port, input int holder);
    config_write(ADDRESS_RELOCK_LIMIT, REJOIN_RELOCK_LIMIT);
    configure((16'(1) << port) | (16'(1) << holder));
    config_write(ADDRESS_ALLOWANCE + 12'(4 * holder), REJOIN_HOLD_ALLOWANCE);
    config_wait($sformatf("port %0d holds the merge", holder));
    lock_ports((16'(1) << port) | (16'(1) << holder));
endtask

task automatic rejoin_round(input int port, input int holder, input int spread, input int burst, input int lead,
                            input int step_cycles, input int holder_delay, input int resume, input int interval);
    int sample_cycle;
    int below;
    int above;

    // Fill the leaf, then the skew FIFO, behind the holder's bound
    while (cycle % 12 != 0) begin
        @(negedge clk_core);
    end
    if (spread > 0) begin
        traffic(port, MODE_PERIODIC, REJOIN_SPREAD, 0, spread);
        while (traffic_left[port] != 0 || present_valid[port]) begin
            @(negedge clk_core);
        end
    end
    traffic(port, MODE_SATURATE, 1, 0, burst);
    while (traffic_left[port] != 0 || present_valid[port]) begin
        @(negedge clk_core);
    end

    // Relock the port back while all its records wait
    sample_cycle = cycle + lead;
    rejoin_port = port;
    rejoin_from = sample_cycle + SERVO_WINDOW;
    rejoin_cutoff = sample_cycle + REJOIN_CUTOFF;
    rejoin_floor = last_out_time;
    rejoin_floor_valid = last_out_valid;
    rejoin_times.delete();
    sample_at(sample_cycle, port, SAMPLE_MASTER, 64'd0, -cycles_to_units(step_cycles));

    // Start the holder after the cutoff, and the port again after its discarded records
    fork
        begin
            while (cycle <= rejoin_cutoff) begin
                @(negedge clk_core);
            end
            traffic(holder, MODE_PERIODIC, 10, holder_delay);
        end
        begin
            while (cycle < sample_cycle + resume) begin
                @(negedge clk_core);
            end
            traffic(port, interval > 0 ? MODE_PERIODIC : MODE_SATURATE, interval);
        end
    join
    wait_cycles(400);
    traffic_stop();
    drain($sformatf("port %0d relocked back", port));

    // Check that every new record at or above the floor left
    below = 0;
    above = 0;
    foreach (rejoin_times[descriptor]) begin
        if (rejoin_floor_valid && earlier(rejoin_times[descriptor], rejoin_floor)) begin
            below++;
        end else begin
            above++;
            fail($sformatf("port %0d dropped record %0h at 0x%016h after its relock, although %s", port, descriptor,
                           rejoin_times[descriptor], rejoin_floor_valid ? $sformatf("it lies at or above the floor 0x%016h", rejoin_floor)
                           : "no record that may pass it had been taken"));
        end
    end
    step($sformatf("burst of %0d, sample %0d cycles later, port back %0d cycles after it: %0d new records dropped below the floor, %0d above",
                   burst, lead, resume, below, above));
    rejoin_port = -1;

    // Return the port to master time
    lock_ports(16'(1) << port);
endtask

// Show the old key of a relocked port after its discarded records
// Four records 40 cycles apart fill the leaf, so the last key sent before the relock lies 120
// cycles above the port's oldest record. The holder's records, 320 cycles old, then fall
// between that key and the port's records 460 cycles back.
task automatic check_relock_old_key(input int port, input int holder);
    step($sformatf("port %0d relocked back with records waiting behind port %0d: old key", port, holder));
    rejoin_setup(port, holder);
    for (int lead = 10; lead < 16; lead++) begin
        rejoin_round(port, holder, 4, 72, lead, 460, 320, 150, 6);
    end
    finish_traffic("old key after a relock");
endtask

// Show the key of a discarded record while the port's next record waits
// The port comes back as its last discarded record is sent, so that its first new record
// waits between the late check and the leaf. The burst size moves the last discarded record
// through one slot frame, and the restart moves the new record past it.
task automatic check_relock_discard_key(input int port, input int holder);
    step($sformatf("port %0d relocked back with records waiting behind port %0d: discarded key", port, holder));
    rejoin_setup(port, holder);
    for (int burst = 96; burst < 102; burst++) begin
        for (int gap = 8; gap < 14; gap++) begin
            rejoin_round(port, holder, 0, burst, 10, 300, 150, burst + gap, 0);
        end
    end
    finish_traffic("discarded key after a relock");
endtask

// Relocks under line-rate traffic
task automatic test_relock();
    relock_after_step(450, 900, 20000);
    bench_start();
    relock_ahead_and_back(9);
    bench_start();
    relock_after_step(20000, 45000, 5000);
    bench_start();
    relock_after_step(20000, 45000, 20000, 0);
    bench_start();
    relock_after_idle(16'h2481, 2000);
    bench_start();
    relock_during_idle(16'h8421, 20000);
    bench_start();
    relock_after_core_reset(16'h1842);
    bench_start();
    check_relock_old_key(5, 10);
    bench_start();
    check_relock_discard_key(5, 10);
endtask

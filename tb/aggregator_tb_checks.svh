// Joins, behind ports and step fractions

localparam logic [63:0] BEHIND_STEP = 64'd20 * MICROSECOND;
localparam logic [15:0] BEHIND_PORTS = 16'h1842;
localparam int          LEAF_TO_OUT = 7;
localparam int          BOUND_TO_LEAF = 14;
localparam int          QUEUE_MARGIN = 24;
localparam logic [31:0] JOIN_RELOCK_LIMIT = 32'h0010_0000;
localparam logic [63:0] JOIN_STEP = 64'h0040_0000;
localparam int          HOLD_PORT = 15;
localparam logic [31:0] BEHIND_HOLD_ALLOWANCE = 32'h0200_0000;

// Times in the behind check keep bits 32 to 47 at 0 across the step back
localparam logic [63:0] BEHIND_MASTER = 64'h0123_0000_6000_0000;

// Counters of the last snapshot
logic [31:0] count_accepted [PORTS];
logic [31:0] count_late [PORTS];
logic [31:0] count_merged;
logic [31:0] count_dropped;

// Worst latency from the pins to out_* of the watched ports
logic [15:0] latency_ports = '0;
int          latency_worst [PORTS];
int          latency_seen = 0;

always @(posedge clk_core) begin
    if (records_out_total != latency_seen) begin
        latency_seen = records_out_total;
        if (latency_ports[last_out_port] && latency_last[last_out_port] > latency_worst[last_out_port]) begin
            latency_worst[last_out_port] = latency_last[last_out_port];
        end
    end
end

function automatic void watch_latency(input logic [15:0] ports);
    latency_ports = ports;
    for (int k = 0; k < PORTS; k++) begin
        latency_worst[k] = 0;
    end
endfunction

// A record is freed once every other port's bound has passed it, which takes
// the allowance and the bound's way to the leaf. The tree and the output stage
// follow, and the margin covers records of other ports that leave first.
task automatic check_latency(input string why, input logic [31:0] allowance);
    int limit;
    int worst;
    int worst_port;
    limit = int'(64'(allowance) / CYCLE_UNITS) + BOUND_TO_LEAF + LEAF_TO_OUT + QUEUE_MARGIN;
    worst = 0;
    worst_port = 0;
    for (int k = 0; k < port_count; k++) begin
        if (latency_worst[k] > worst) begin
            worst = latency_worst[k];
            worst_port = k;
        end

        // Count a record that is still held as well
        for (int i = ring_head[k]; latency_ports[k] && i != ring_tail[k]; i = (i + 1) % RING) begin
            if (ring[k][i].kind == CLASS_ACCEPT && cycle - ring[k][i].cycle > worst) begin
                worst = cycle - ring[k][i].cycle;
                worst_port = k;
            end
        end
    end
    checks++;
    step($sformatf("%s: records took at most %0d cycles from the pins to out_* (port %0d), limit %0d",
                   why, worst, worst_port, limit));
    if (worst > limit) begin
        fail($sformatf("%s: a record of port %0d took %0d cycles from the pins to out_*, more than %0d",
                       why, worst_port, worst, limit));
    end
    latency_ports = '0;
endtask

// Take a snapshot and read the record counters
task automatic read_counts(input string why);
    snapshot(why);
    for (int k = 0; k < port_count; k++) begin
        bus_read(ADDRESS_ACCEPTED + 12'(4 * k), count_accepted[k]);
        bus_read(ADDRESS_LATE + 12'(4 * k), count_late[k]);
    end
    bus_read(ADDRESS_MERGED, count_merged);
    bus_read(ADDRESS_OUTPUT_DROPPED, count_dropped);
endtask

// Wait for a record of a port at an exact time on out_*
task automatic wait_out(input string why, input int port, input logic [63:0] common, input int limit);
    int waited;
    int seen;
    seen = records_out_total;
    waited = 0;
    while (waited < limit) begin
        @(negedge clk_core);
        waited++;
        if (records_out_total != seen && last_out_port == 4'(port) && last_out_time == common) begin
            step($sformatf("%s: port %0d left at 0x%016h after %0d cycles", why, port, common, waited));
            return;
        end
        seen = records_out_total;
    end
    fail($sformatf("%s: no record of port %0d at 0x%016h left within %0d cycles", why, port, common, limit));
endtask

// Local timestamp of a common time, for a port with no rate correction
function automatic logic [63:0] local_of(input int port, input logic [63:0] common);
    return common - port_servo[port].offset;
endfunction

// Step four ports, one in each normalizer, 20 us back while the others run,
// then put a record of a behind port on either side of the last time out
task automatic check_behind_ports();
    logic [31:0] accepted_before [PORTS];
    logic [31:0] late_before [PORTS];
    int          transferred_before [PORTS];
    int          emitted_before [PORTS];
    logic [31:0] dropped_before;
    logic [63:0] target;
    int          step_cycle;
    int          when;

    step("sixteen ports at line rate before the step");
    set_master(BEHIND_MASTER);
    configure(16'hffff, RESET_ALLOWANCE);
    lock_ports(16'hffff);
    line_rate_traffic(16'hffff);
    wait_cycles(300);
    watch_latency(16'hffff);
    wait_cycles(1000);
    check_latency("line rate", RESET_ALLOWANCE);

    // Relock the four ports onto a scale 20 us back, with no record in flight
    step("ports 1, 6, 11 and 12 relock 20 us back");
    traffic_stop(BEHIND_PORTS);
    wait_cycles(400);
    step_cycle = cycle;
    when = cycle + 2;
    for (int k = 0; k < port_count; k++) begin
        if (BEHIND_PORTS[k]) begin
            sample_at(when, k, SAMPLE_MASTER, 64'd0, -BEHIND_STEP);
            when++;
        end
    end
    wait_samples_sent();
    wait_cycles(100);
    for (int k = 0; k < port_count; k++) begin
        if (BEHIND_PORTS[k] && last_relock[k] <= step_cycle) begin
            fail($sformatf("port %0d did not relock 20 us back", k));
        end
    end
    read_counts("before the behind ports send");
    for (int k = 0; k < port_count; k++) begin
        accepted_before[k] = count_accepted[k];
        late_before[k] = count_late[k];
        transferred_before[k] = transferred[k];
        emitted_before[k] = emitted[k];
    end
    dropped_before = count_dropped;

    // Send from the behind ports and time the others
    step("behind ports send at line rate beside the others");
    line_rate_traffic(BEHIND_PORTS);
    watch_latency(~BEHIND_PORTS);
    wait_cycles(1500);
    check_latency("beside four behind ports", RESET_ALLOWANCE);
    traffic_stop();
    drain("behind ports");
    read_counts("after the behind ports sent");
    for (int k = 0; k < port_count; k++) begin
        if (BEHIND_PORTS[k]) begin
            expect_equal($sformatf("port %0d LATE while behind", k), 64'(count_late[k] - late_before[k]),
                         64'(transferred[k] - transferred_before[k]));
            expect_equal($sformatf("port %0d ACCEPTED while behind", k), 64'(count_accepted[k] - accepted_before[k]), 64'd0);
            expect_equal($sformatf("port %0d records out while behind", k), 64'(emitted[k] - emitted_before[k]), 64'd0);
        end
    end
    expect_equal("OUTPUT_DROPPED while four ports are behind", 64'(count_dropped - dropped_before), 64'd0);
    step($sformatf("behind ports: %0d records of port 1 dropped as late, none at the output",
                   count_late[1] - late_before[1]));

    // Lengthen the allowance of port 0 alone
    // Its bound then stays below its own record, so the merge's passed time rests at that
    // record's time, and the reference time equals the last time out while port 1 sends.
    config_write(ADDRESS_ALLOWANCE, BEHIND_HOLD_ALLOWANCE);
    config_wait("port 0 holds the passed time");

    // Put the last time out on a value with bits 21:0 at 0
    step("record of port 1 one unit below the last time out, then one at it");
    if (port_servo[0].rate != 0 || port_servo[1].rate != 0) begin
        fail("ports 0 and 1 must have no rate correction here");
    end
    target = convert(port_servo[0], local_now[0]) - 64'h0010_0000;
    target[21:0] = '0;
    send_record(0, local_of(0, target));
    wait_out("last time out", 0, target, 1000);

    // Send below and at it from the behind port
    for (int k = 0; k < port_count; k++) begin
        accepted_before[k] = count_accepted[k];
        late_before[k] = count_late[k];
    end
    send_record(1, local_of(1, target - 64'd1));
    send_record(1, local_of(1, target));
    wait_out("record at the last time out", 1, target, 1000);
    wait_cycles(100);
    read_counts("records beside the last time out");
    expect_equal("port 1 LATE for a record one unit below the last time out", 64'(count_late[1] - late_before[1]), 64'd1);
    expect_equal("port 1 ACCEPTED for a record at the last time out", 64'(count_accepted[1] - accepted_before[1]), 64'd1);
    finish_traffic("behind ports");
endtask

// Queue records on fifteen ports behind a held merge, relock those ports a
// little ahead, and count exactly the discarded records at the output
task automatic check_join_discards();
    int          queued [PORTS];
    int          later [PORTS];
    logic [31:0] accepted_before [PORTS];
    int          transferred_before [PORTS];
    int          emitted_before [PORTS];
    logic [31:0] merged_before;
    logic [31:0] dropped_before;
    logic [31:0] merged_held;
    logic [31:0] status;
    int          queued_total;
    int          later_total;
    int          relock_cycle;

    step("fifteen ports queue records while port 15 holds the merge");
    config_write(ADDRESS_RELOCK_LIMIT, JOIN_RELOCK_LIMIT);
    configure(16'hffff, HOLD_ALLOWANCE);
    lock_ports(16'hffff);
    read_counts("before the queued records");
    for (int k = 0; k < port_count; k++) begin
        accepted_before[k] = count_accepted[k];
        transferred_before[k] = transferred[k];
        emitted_before[k] = emitted[k];
    end
    merged_before = count_merged;
    dropped_before = count_dropped;

    // Queue a few more records than a leaf holds on each port
    queued_total = 0;
    for (int k = 0; k < port_count; k++) begin
        queued[k] = k == HOLD_PORT ? 0 : 9 + k % 4;
        queued_total += queued[k];
        if (queued[k] > 0) begin
            traffic(k, MODE_PERIODIC, 12, 0, queued[k]);
            traffic_next[k] = cycle + k;
        end
    end
    wait_cycles(300);
    for (int k = 0; k < port_count; k++) begin
        if (transferred[k] - transferred_before[k] != queued[k] || emitted[k] != emitted_before[k]) begin
            fail($sformatf("port %0d: %0d of %0d records taken and %0d left before the relock", k,
                           transferred[k] - transferred_before[k], queued[k], emitted[k] - emitted_before[k]));
        end
    end

    // Relock every port but the holding one 64 ns ahead
    step($sformatf("%0d queued records, relock fifteen ports 64 ns ahead", queued_total));
    relock_cycle = cycle;
    for (int k = 0; k < port_count; k++) begin
        if (k != HOLD_PORT) begin
            sample_at(relock_cycle + 2 + k, k, SAMPLE_ERROR, 64'd0, JOIN_STEP);
        end
    end
    wait_samples_sent();
    wait_cycles(250);
    later_total = 0;
    for (int k = 0; k < port_count; k++) begin
        if (k != HOLD_PORT && last_relock[k] <= relock_cycle) begin
            fail($sformatf("port %0d did not relock", k));
        end
        later[k] = k == HOLD_PORT ? 0 : 3;
        later_total += later[k];
        if (later[k] > 0) begin
            traffic(k, MODE_PERIODIC, 12, 0, later[k]);
            traffic_next[k] = cycle + k;
        end
    end
    wait_cycles(300);
    drain("records after the join");

    // The copies hold the last snapshot's values until the next one
    bus_read(ADDRESS_STATUS, status);
    bus_read(ADDRESS_MERGED, merged_held);
    checks++;
    if (status[STATUS_SNAPSHOT_BUSY] || merged_held != merged_before) begin
        fail($sformatf("with no snapshot asked for, STATUS is 0x%0h and MERGED moved from %0d to %0d",
                       status, merged_before, merged_held));
    end

    read_counts("after the join");
    for (int k = 0; k < port_count; k++) begin
        expect_equal($sformatf("port %0d records out after the join", k), 64'(emitted[k] - emitted_before[k]), 64'(later[k]));
        expect_equal($sformatf("port %0d ACCEPTED across the join", k), 64'(count_accepted[k] - accepted_before[k]),
                     64'(queued[k] + later[k]));
    end
    expect_equal("OUTPUT_DROPPED across the join", 64'(count_dropped - dropped_before), 64'(queued_total));
    expect_equal("MERGED across the join", 64'(count_merged - merged_before), 64'(later_total));
    step($sformatf("join: %0d records dropped at the output, %0d later records left", count_dropped - dropped_before,
                   count_merged - merged_before));
    finish_traffic("join discards");
endtask

// Passed time as the only reference
// Port 13 is alone in the right half of the tree and the others are in the left half, so the
// root takes its key from one half at a time. Port 13's step lies 255 cycles beyond its margin
// (ALLOWANCE + RELOCK_LIMIT, 495 cycles). Port 4's step of 350 cycles keeps it present, and it
// would bring port 13 inside the margin if the passed time followed port 4's keys down.
localparam int          PASSED_PORT = 13;
localparam int          DIP_PORT = 4;
localparam logic [15:0] PASSED_SENDERS = 16'h004A;
localparam logic [31:0] PASSED_ALLOWANCE = 32'h0200_0000;
localparam int          PASSED_STEP = 750;
localparam int          PASSED_AHEAD = 2000;
localparam int          PARKED_RECORDS = 4;
localparam int          DIP_STEP = 350;
localparam int          DIP_CYCLES = 60;
localparam int          ALONE_RECORDS = 20;

// Relock a port onto master time plus a shift
task automatic relock_port(input int port, input logic [63:0] shift, input int settle = 100);
    int start;
    start = cycle;
    sample_at(cycle + 2, port, SAMPLE_MASTER, 64'd0, shift);
    wait_samples_sent();
    if (last_relock[port] <= start) begin
        fail($sformatf("port %0d did not relock", port));
    end
    wait_cycles(settle);
endtask

// Send a number of records from one port and wait until the last is taken
task automatic send_records(input int port, input int count);
    traffic(port, MODE_PERIODIC, 20, 0, count);
    while (traffic_left[port] != 0 || present_valid[port]) begin
        @(negedge clk_core);
    end
endtask

// With IDLE_LIMIT at 0 the output stage holds no time, so the merge's passed time alone
// decides whether port 13 is behind, through its discards, a dip of another port's keys and
// the drop once every port is absent
task automatic check_passed_time();
    logic [15:0] ports;
    logic [31:0] accepted_before;
    logic [31:0] late_before;
    logic [31:0] dropped_before;
    int          transferred_before;
    int          emitted_before;

    ports = PASSED_SENDERS | (16'(1) << DIP_PORT) | (16'(1) << PASSED_PORT);
    step("ports 1, 3 and 6 at line rate with IDLE_LIMIT 0");
    config_write(ADDRESS_IDLE_LIMIT, 32'd0);
    config_write(ADDRESS_RELOCK_LIMIT, JOIN_RELOCK_LIMIT);
    configure(ports, PASSED_ALLOWANCE);
    lock_ports(ports);
    line_rate_traffic(PASSED_SENDERS);
    wait_cycles(300);
    watch_latency(PASSED_SENDERS);
    wait_cycles(1200);
    check_latency("passed time alone", PASSED_ALLOWANCE);

    // Park records of port 13 ahead of the others, then discard them
    // The discarded records win at the root ahead of every other record. If the passed time
    // took their keys, the line-rate ports would fall behind.
    step($sformatf("port 13 parks %0d records %0d cycles ahead, then relocks %0d cycles back",
                   PARKED_RECORDS, PASSED_AHEAD, PASSED_STEP));
    read_counts("before port 13 moves ahead");
    accepted_before = count_accepted[PASSED_PORT];
    dropped_before = count_dropped;
    relock_port(PASSED_PORT, cycles_to_units(PASSED_AHEAD));
    send_records(PASSED_PORT, PARKED_RECORDS);
    wait_cycles(50);
    relock_port(PASSED_PORT, -cycles_to_units(PASSED_STEP));
    read_counts("after port 13 relocked back");
    expect_equal("port 13 ACCEPTED while ahead", 64'(count_accepted[PASSED_PORT] - accepted_before), 64'(PARKED_RECORDS));
    expect_equal("OUTPUT_DROPPED for the parked records", 64'(count_dropped - dropped_before), 64'(PARKED_RECORDS));

    // Send from port 13 while it is behind, and move port 4 back for a moment
    // Port 4's keys then win below the passed time, which must hold.
    step("port 13 sends at line rate while behind");
    accepted_before = count_accepted[PASSED_PORT];
    late_before = count_late[PASSED_PORT];
    dropped_before = count_dropped;
    transferred_before = transferred[PASSED_PORT];
    emitted_before = emitted[PASSED_PORT];
    line_rate_traffic(16'(1) << PASSED_PORT);
    watch_latency(PASSED_SENDERS);
    wait_cycles(600);
    check_latency("beside a port behind the passed time", PASSED_ALLOWANCE);
    step($sformatf("port 4 relocks %0d cycles back for %0d cycles", DIP_STEP, DIP_CYCLES));
    relock_port(DIP_PORT, -cycles_to_units(DIP_STEP), DIP_CYCLES);
    relock_port(DIP_PORT, 64'd0, 600);
    traffic_stop();
    drain("port 13 behind");
    read_counts("after port 13 sent while behind");
    expect_equal("port 13 LATE while behind", 64'(count_late[PASSED_PORT] - late_before),
                 64'(transferred[PASSED_PORT] - transferred_before));
    expect_equal("port 13 ACCEPTED while behind", 64'(count_accepted[PASSED_PORT] - accepted_before), 64'd0);
    expect_equal("port 13 records out while behind", 64'(emitted[PASSED_PORT] - emitted_before), 64'd0);
    expect_equal("OUTPUT_DROPPED while port 13 is behind", 64'(count_dropped - dropped_before), 64'd0);
    step($sformatf("port 13: %0d records dropped as late while behind", count_late[PASSED_PORT] - late_before));

    // Leave port 13 alone, far behind
    // Only the drop of the passed time, once the others are absent and the merge has drained,
    // lets its records through.
    step("port 13 relocks 20 us back and every other port is disabled");
    relock_port(PASSED_PORT, -BEHIND_STEP);
    config_write(ADDRESS_PORT_ENABLE, 32'(16'(1) << PASSED_PORT));
    config_wait("port 13 alone");
    wait_cycles(100);
    read_counts("before port 13 sends alone");
    accepted_before = count_accepted[PASSED_PORT];
    late_before = count_late[PASSED_PORT];
    emitted_before = emitted[PASSED_PORT];
    send_records(PASSED_PORT, ALONE_RECORDS);
    drain("port 13 alone");
    read_counts("after port 13 sent alone");
    expect_equal("port 13 ACCEPTED alone", 64'(count_accepted[PASSED_PORT] - accepted_before), 64'(ALONE_RECORDS));
    expect_equal("port 13 LATE alone", 64'(count_late[PASSED_PORT] - late_before), 64'd0);
    expect_equal("port 13 records out alone", 64'(emitted[PASSED_PORT] - emitted_before), 64'(ALONE_RECORDS));
    step($sformatf("port 13 alone: %0d of %0d records left", emitted[PASSED_PORT] - emitted_before, ALONE_RECORDS));

    // Restore the limits and disable the port
    config_write(ADDRESS_IDLE_LIMIT, RESET_IDLE_LIMIT);
    config_write(ADDRESS_RELOCK_LIMIT, RESET_RELOCK_LIMIT);
    config_write(ADDRESS_PORT_ENABLE, 32'd0);
    config_wait("limits restored");
    finish_traffic("passed time alone");
endtask

// Run a port on a step of 0.0963 units a cycle and lock it. Its estimate
// then moves by one unit 10382 steps after the lock sample arrives, and a
// fraction that loses 2^12 on some steps moves it about 100 cycles later.
// A record one unit below the new bound is sent 50 cycles after the carry.
task automatic check_estimate_fraction(input int port);
    localparam logic [31:0] FRACTION = 32'h0006_5000;
    localparam int          CARRY_STEPS = 10382;
    localparam logic [31:0] ALLOWANCE = 32'd4096;
    logic [63:0] lock_local;
    logic [31:0] accepted;
    logic [31:0] late;
    int          lock_cycle;

    step($sformatf("record one unit below the bound of port %0d as its estimate carries", port));
    config_write(ADDRESS_LOCAL_STEP_INT, 32'd0);
    config_write(ADDRESS_LOCAL_STEP_FRAC, FRACTION);
    configure(16'(1) << port, ALLOWANCE);
    local_step[port] = {24'd0, FRACTION};
    lock_cycle = cycle + 2;
    lock_local = local_now[port];
    sample_at(lock_cycle, port, SAMPLE_ANCHOR, lock_local, master_now);
    wait_samples_sent();
    while (cycle < lock_cycle + CARRY_STEPS + 50) begin
        @(negedge clk_core);
    end
    send_record(port, lock_local - 64'(ALLOWANCE));
    wait_cycles(100);
    snapshot("record below the carried bound");
    bus_read(ADDRESS_ACCEPTED + 12'(4 * port), accepted);
    bus_read(ADDRESS_LATE + 12'(4 * port), late);
    expect_equal($sformatf("port %0d LATE one unit below the carried bound", port), 64'(late), 64'd1);
    expect_equal($sformatf("port %0d ACCEPTED one unit below the carried bound", port), 64'(accepted), 64'd0);
    finish_traffic("record below the carried bound");
endtask

// Slow the core so that its acknowledge of a snapshot can outlast a bus
// reset of minimum length, then ask for a snapshot in the first cycle after
// the reset, for a reset in each hclk cycle of a snapshot
task automatic check_snapshot_after_bus_reset();
    localparam real SLOW_CORE_NS = 10.0;
    localparam int  SHORT_RESET = 8;
    logic [31:0] merged;
    real         nominal_ns;

    step("records counted before the snapshot sweep");
    configure(16'h000f);
    lock_ports(16'h000f);
    traffic_all(16'h000f, MODE_PERIODIC, 20);
    wait_cycles(200);
    finish_traffic("before the snapshot sweep");

    step("core at 100 MHz, bus reset of 8 hclk cycles in each cycle of a snapshot");
    nominal_ns = core_period_ns;
    core_period_ns = SLOW_CORE_NS;
    for (int d = 0; d < 60; d++) begin
        bus_write(ADDRESS_CONTROL, 32'h1);
        repeat (d) @(negedge hclk);
        bus_reset(SHORT_RESET);
        bus_write(ADDRESS_CONTROL, 32'h1, 1'b1);
        wait_snapshot("snapshot written in the first cycle after a short bus reset");
        bus_read(ADDRESS_MERGED, merged);
        expect_equal($sformatf("MERGED of the snapshot written after a bus reset %0d cycles into one", d),
                     64'(merged), 64'(records_out));
    end
    core_period_ns = nominal_ns;
    config_wait("after the snapshot sweep");
    step($sformatf("every snapshot after a short bus reset shows %0d merged records", records_out));
endtask

// Joins and behind ports
task automatic test_joins();
    bench_start();
    check_behind_ports();
    bench_start();
    check_join_discards();
    bench_start();
    check_passed_time();
endtask

// Step fractions of the estimate and of the trim accumulator
task automatic test_fractions();
    bench_start();
    check_estimate_fraction(1);
    bench_start();
    // After 255 steps this fraction leaves P 8 units of 2^-32 past a whole
    // unit, and its bit 3 is set on every step.
    check_trim_interval(2, 32'hF7F7_F7F8, 256);
endtask

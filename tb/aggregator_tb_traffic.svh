// Port clocks, drivers and scoreboard

localparam logic [55:0] NOMINAL_STEP = {24'd69905, 32'h1111_1111};
localparam logic [63:0] CYCLE_UNITS = 64'd69905;
localparam int RING = 4096;
localparam int SERVO_WINDOW = 48;
localparam int BEHIND_MARGIN = 64;

// What the bench expects of a record: an EITHER record falls near a configuration change, a
// sample or a join, where the ports alone cannot tell whether it is accepted or dropped.
localparam logic [1:0] CLASS_ACCEPT = 2'd0;
localparam logic [1:0] CLASS_LATE   = 2'd1;
localparam logic [1:0] CLASS_ABSENT = 2'd2;
localparam logic [1:0] CLASS_EITHER = 2'd3;

localparam int MODE_OFF      = 0;
localparam int MODE_PERIODIC = 1;
localparam int MODE_SATURATE = 2;
localparam int MODE_RATE     = 3;
localparam int MODE_SPACED   = 4;

localparam int SAMPLE_EXPLICIT = 0;
localparam int SAMPLE_MASTER   = 1;
localparam int SAMPLE_ERROR    = 2;
localparam int SAMPLE_ANCHOR   = 3;

// Near a sample the record may convert with the servo state before or after it
typedef struct packed {
    logic [47:0] descriptor;
    logic [63:0] stamp;
    logic [63:0] common_before;
    logic [63:0] common_after;
    logic        two_states;
    logic [1:0]  kind;
    logic [31:0] cycle;
} entry_t;

// Cycle count and the true clocks
int          cycle = 0;
logic [95:0] master_accumulator;
logic [63:0] master_now;
logic [95:0] local_accumulator [PORTS];
logic [63:0] local_now [PORTS];
logic [55:0] local_step [PORTS];

// Predicted servo state
servo_t      port_servo [PORTS];
servo_t      port_servo_old [PORTS];
int          window_end [PORTS];
logic        lock_unknown [PORTS];
int          unsure_until [PORTS];
logic        settle_pending [PORTS];
logic        raise_valid [PORTS];
logic        bound_valid [PORTS];
logic [63:0] bound_high [PORTS];
logic [63:0] bound_low [PORTS];
logic [63:0] raise_ahead [PORTS];
logic        may_drop_output [PORTS];
logic        behind_possible [PORTS];
logic        drops_possible [PORTS];

// Scoreboard
entry_t      ring [PORTS][RING];
int          ring_head [PORTS];
int          ring_tail [PORTS];
int          live [PORTS];
entry_t      previous [PORTS];
logic        previous_valid [PORTS];
logic        previous_definite [PORTS];
int          transferred [PORTS];
int          emitted [PORTS];
int          late_expected [PORTS];
int          vanished [PORTS];
int          absent_expected [PORTS];
int          records_out;
int          records_out_total = 0;
int          samples_sent;
logic        output_drops_allowed;
logic        sync_drops_allowed;
logic [31:0] last_output_dropped;
logic [31:0] last_sync_dropped;
logic [63:0] last_out_time;
logic [3:0]  last_out_port;
logic        last_out_valid;
int          last_out_cycle;
logic [63:0] scale_reach;
logic        scale_reach_valid;
logic [63:0] port_last_out [PORTS];
logic        port_last_out_valid [PORTS];
logic [15:0] trace_ports = '0;
int          probe_port;
int          probe_limit;
int          probe_worst;
int          latency_last [PORTS];
int          wait_worst [PORTS];
int          wait_worst_cycle [PORTS];
int          wait_limit = 0;
logic        wait_reported;
int          last_relock [PORTS];
int          watch_port = -1;
int          watch_from;
int          watch_taken;
int          watch_left;
int          rejoin_port = -1;
int          rejoin_from;
int          rejoin_cutoff;
logic [63:0] rejoin_floor;
logic        rejoin_floor_valid;
logic [63:0] rejoin_times [logic [47:0]];

// Traffic generators
int          traffic_mode [PORTS];
int          traffic_interval [PORTS];
int          traffic_next [PORTS];
int          traffic_rate [PORTS];
int          traffic_phase [PORTS];
int          traffic_delay [PORTS];
int          traffic_left [PORTS];
logic [63:0] traffic_spacing [PORTS];
logic [63:0] traffic_stamp [PORTS];
logic        oneshot_valid [PORTS];
logic [63:0] oneshot_stamp [PORTS];
logic        present_valid [PORTS];
logic        present_punctual [PORTS];
logic        present_spaced [PORTS];
logic [63:0] present_stamp [PORTS];
logic [47:0] present_descriptor [PORTS];
int          sequence_number [PORTS];

// Scheduled sync samples
localparam int SAMPLES = 64;
int          sample_cycle [SAMPLES];
int          sample_port [SAMPLES];
int          sample_kind [SAMPLES];
logic [63:0] sample_local [SAMPLES];
logic [63:0] sample_master [SAMPLES];
int          sample_head;
int          sample_tail;

// Requests to the cycle process
logic [15:0] unsettle_request = '0;
logic        apply_request = 1'b0;
logic        core_state_request = 1'b0;
logic        flush_request = 1'b0;
logic        drain_active = 1'b0;
int          live_count = 0;
logic        accept_left = 1'b0;

// Reset state
logic        bench_ready;
logic        core_in_reset;
logic        bus_in_reset;
int          core_assert_cycle;
int          core_release_cycle;
int          bus_assert_cycle;
int          bus_release_cycle;
int          flush_cycle;

function automatic logic [63:0] cycles_to_units(input int cycles);
    return 64'(cycles) * CYCLE_UNITS;
endfunction

function automatic logic [55:0] step_for_ppm(input int ppm);
    logic signed [63:0] change;
    change = (signed'(64'(NOMINAL_STEP)) * 64'(ppm)) / 64'sd1000000;
    return 56'(64'(NOMINAL_STEP) + change);
endfunction

function automatic void set_local(input int port, input logic [63:0] value);
    local_accumulator[port] = {value, 32'h0};
    local_now[port] = value;
endfunction

function automatic void set_master(input logic [63:0] value);
    master_accumulator = {value, 32'h0};
    master_now = value;
endfunction

// Mark the recent records of some ports as possibly dropped
function automatic void unsettle(input logic [15:0] ports);
    for (int k = 0; k < PORTS; k++) begin
        if (ports[k]) begin
            unsure_until[k] = 32'h7fff_ffff;
            settle_pending[k] = 1'b1;
            for (int i = ring_head[k]; i != ring_tail[k]; i = (i + 1) % RING) begin
                if (ring[k][i].cycle + 64 >= cycle && ring[k][i].kind != CLASS_EITHER) begin
                    if (ring[k][i].kind != CLASS_ACCEPT) begin
                        live[k]++;
                    end
                    ring[k][i].kind = CLASS_EITHER;
                end
            end
            previous_definite[k] = 1'b0;
        end
    end
endfunction

function automatic void settle_at(input int settle_cycle);
    for (int k = 0; k < PORTS; k++) begin
        if (settle_pending[k]) begin
            unsure_until[k] = settle_cycle;
            settle_pending[k] = 1'b0;
        end
    end
endfunction

// Classify a record at its transfer
// A keeps every bound it was raised to, so the highest and lowest bounds that it may hold are carried along.
function automatic logic [63:0] estimate_of(input int port, input int cycles);
    logic [63:0] estimate;
    estimate = local_now[port];
    if (raise_valid[port] && earlier(estimate, local_now[port] + raise_ahead[port])) begin
        estimate = local_now[port] + raise_ahead[port];
    end
    return estimate + 64'(longint'(cycles)) * CYCLE_UNITS;
endfunction

function automatic logic [1:0] age_class(input servo_t servo, input int port, input logic [63:0] common);
    logic [63:0] allowance;
    logic [63:0] high;
    logic [63:0] low;
    allowance = 64'(core_allowance[port]);
    high = convert(servo, estimate_of(port, 64)) - allowance;
    low = convert(servo, estimate_of(port, -96)) - allowance;
    if (bound_valid[port]) begin
        high = earlier(high, bound_high[port]) ? bound_high[port] : high;
        low = earlier(low, bound_low[port]) ? bound_low[port] : low;
    end
    if (earlier(common, low)) begin
        return CLASS_LATE;
    end
    if (!earlier(common, high)) begin
        return CLASS_ACCEPT;
    end
    return CLASS_EITHER;
endfunction

function automatic void carry_bound(input int port);
    logic [63:0] allowance;
    logic [63:0] high;
    logic [63:0] low;
    allowance = 64'(core_allowance[port]);
    high = convert(port_servo[port], estimate_of(port, 64)) - allowance;
    low = convert(port_servo[port], estimate_of(port, -96)) - allowance;
    if (!bound_valid[port] || earlier(bound_high[port], high)) begin
        bound_high[port] = high;
    end
    if (!bound_valid[port] || earlier(bound_low[port], low)) begin
        bound_low[port] = low;
    end
    bound_valid[port] = 1'b1;
endfunction

function automatic logic [1:0] order_class(input int port, input entry_t record);
    logic signed [63:0] low;
    logic signed [63:0] high;
    logic signed [63:0] difference;
    entry_t prior;
    if (!previous_valid[port]) begin
        return CLASS_ACCEPT;
    end
    prior = previous[port];
    low = distance(record.common_before, prior.common_before);
    high = low;
    if (record.two_states) begin
        difference = distance(record.common_after, prior.common_before);
        low = difference < low ? difference : low;
        high = difference > high ? difference : high;
    end
    if (prior.two_states) begin
        difference = distance(record.two_states ? record.common_after : record.common_before, prior.common_after);
        low = difference < low ? difference : low;
        high = difference > high ? difference : high;
    end
    if (low >= 0) begin
        return CLASS_ACCEPT;
    end
    if (high < 0 && previous_definite[port]) begin
        return CLASS_LATE;
    end
    return CLASS_EITHER;
endfunction

function automatic void push_entry(input int port, input entry_t record);
    int next;
    next = (ring_tail[port] + 1) % RING;
    if (next == ring_head[port]) begin
        $display("ERROR: scoreboard of port %0d overflows", port);
        errors++;
        return;
    end
    ring[port][ring_tail[port]] = record;
    ring_tail[port] = next;
    if (record.kind == CLASS_ACCEPT || record.kind == CLASS_EITHER) begin
        live[port]++;
    end
endfunction

// Note the highest time that a port's scale has reached
function automatic void note_reach(input logic [63:0] common);
    if (!scale_reach_valid || earlier(scale_reach, common)) begin
        scale_reach = common;
        scale_reach_valid = 1'b1;
    end
endfunction

// Highest bound that a port may have sent
function automatic logic [63:0] bound_ceiling(input int port, input servo_t servo);
    return convert(servo, estimate_of(port, 64)) - 64'(core_allowance[port]);
endfunction

// After a relock, a record below the reference time may be dropped as late while its port is
// behind, or at the output stage once the port is present again. The reference is the later of
// the last time out and the merge's passed time, so the bench takes the highest time out or
// bound of a scale since reset, and the bounds of the other ports. The margin covers the
// records that other ports send while this one travels to the late check and the output stage.
function automatic logic behind(input int port, input entry_t record);
    logic [63:0] reach;
    logic [63:0] lowest;
    logic        known;
    reach = scale_reach;
    known = scale_reach_valid;
    for (int k = 0; k < PORTS; k++) begin
        if (k != port && core_enable[k] && port_servo[k].locked) begin
            if (!known || earlier(reach, bound_ceiling(k, port_servo[k]))) begin
                reach = bound_ceiling(k, port_servo[k]);
                known = 1'b1;
            end
        end
    end
    if (!known) begin
        return 1'b0;
    end
    reach = reach + cycles_to_units(BEHIND_MARGIN);
    lowest = record.two_states && earlier(record.common_after, record.common_before) ? record.common_after : record.common_before;
    return earlier(lowest, reach);
endfunction

// Note how long a record has waited at the pins since its local time reached its stamp
function automatic void note_wait(input int port, input logic [63:0] stamp);
    int waited;
    waited = int'((local_now[port] - stamp) / CYCLE_UNITS);
    if (waited > wait_worst[port]) begin
        wait_worst[port] = waited;
        wait_worst_cycle[port] = cycle;
    end
    if (wait_limit > 0 && waited > wait_limit && !wait_reported) begin
        errors++;
        wait_reported = 1'b1;
        $display("ERROR at %0.1f ns: a record of port %0d has waited %0d cycles at the pins, more than %0d",
                 $realtime, port, waited, wait_limit);
    end
endfunction

function automatic void record_transferred(input int port, input logic [63:0] stamp, input logic [47:0] descriptor);
    entry_t record;
    logic [1:0] age_before;
    logic [1:0] age_after;
    logic [1:0] order;
    if (trace_ports[port]) begin
        $display("trace %0d: port %0d takes %0h at local 0x%016h", cycle, port, descriptor, stamp);
    end
    transferred[port]++;
    if (port == watch_port && cycle >= watch_from) begin
        watch_taken++;
    end
    record.descriptor = descriptor;
    record.stamp = stamp;
    record.cycle = cycle;
    record.common_before = convert(port_servo[port], stamp);
    record.common_after = record.common_before;
    record.two_states = 1'b0;
    if (cycle <= window_end[port]) begin
        record.common_before = convert(port_servo_old[port], stamp);
        record.common_after = convert(port_servo[port], stamp);
        record.two_states = 1'b1;
    end
    if (!core_configured || !core_enable[port] || (!port_servo[port].locked && !lock_unknown[port])) begin
        record.kind = cycle > unsure_until[port] ? CLASS_ABSENT : CLASS_EITHER;
    end else if (cycle <= unsure_until[port] || lock_unknown[port]) begin
        record.kind = CLASS_EITHER;
    end else begin
        age_before = age_class(record.two_states ? port_servo_old[port] : port_servo[port], port, record.common_before);
        age_after = record.two_states ? age_class(port_servo[port], port, record.common_after) : age_before;
        order = order_class(port, record);
        if (window_end[port] < cycle) begin
            carry_bound(port);
        end
        if (order == CLASS_LATE || (age_before == CLASS_LATE && age_after == CLASS_LATE)) begin
            record.kind = CLASS_LATE;
        end else if (order == CLASS_ACCEPT && age_before == CLASS_ACCEPT && age_after == CLASS_ACCEPT && !may_drop_output[port]) begin
            record.kind = CLASS_ACCEPT;
        end else begin
            record.kind = CLASS_EITHER;
        end
        if (behind_possible[port] && record.kind == CLASS_ACCEPT) begin
            if (behind(port, record)) begin
                record.kind = CLASS_EITHER;
                drops_possible[port] = 1'b1;
            end else begin
                behind_possible[port] = 1'b0;
            end
        end
    end
    if (record.kind == CLASS_ACCEPT || record.kind == CLASS_EITHER) begin
        previous[port] = record;
        previous_valid[port] = 1'b1;
        previous_definite[port] = record.kind == CLASS_ACCEPT;
        if (record.kind == CLASS_ACCEPT && earlier(local_now[port], stamp)) begin
            if (!raise_valid[port] || earlier(local_now[port] + raise_ahead[port], stamp)) begin
                raise_valid[port] = 1'b1;
                raise_ahead[port] = stamp - local_now[port];
            end
        end
    end
    note_rejoin(port, record);
    push_entry(port, record);
endfunction

// Note the new records of a relocked port, and the floor that they must reach
// Another port's record taken at the pins by the cutoff may have entered the merge before the
// port's first bound reached its leaf, and the port's records below it may then be dropped.
// The floor is the highest such time, or the last time out, and every new record at or above
// it must leave.
function automatic void note_rejoin(input int port, input entry_t record);
    if (rejoin_port < 0 || (record.kind != CLASS_ACCEPT && record.kind != CLASS_EITHER)) begin
        return;
    end
    if (port == rejoin_port && cycle > rejoin_from) begin
        rejoin_times[record.descriptor] = record.common_before;
    end
    if (port != rejoin_port && cycle <= rejoin_cutoff) begin
        if (!rejoin_floor_valid || earlier(rejoin_floor, record.common_before)) begin
            rejoin_floor = record.common_before;
        end
        if (record.two_states && earlier(rejoin_floor, record.common_after)) begin
            rejoin_floor = record.common_after;
        end
        rejoin_floor_valid = 1'b1;
    end
endfunction

// Remove the oldest entry of a port, which did not leave
function automatic void drop_head(input int port, input logic counted);
    entry_t record;
    record = ring[port][ring_head[port]];
    ring_head[port] = (ring_head[port] + 1) % RING;
    if (record.kind == CLASS_ACCEPT || record.kind == CLASS_EITHER) begin
        live[port]--;
    end
    if (!counted) begin
        return;
    end
    case (record.kind)
        CLASS_ACCEPT: begin
            errors++;
            $display("ERROR at %0.1f ns: port %0d lost record %0h (local 0x%016h, common 0x%016h, transferred in cycle %0d)",
                     $realtime, port, record.descriptor, record.stamp, record.common_before, record.cycle);
        end
        CLASS_LATE:   late_expected[port]++;
        CLASS_ABSENT: absent_expected[port]++;
        default:      vanished[port]++;
    endcase
endfunction

// Match a record on out_* against the scoreboard
function automatic void record_out(input logic [3:0] port, input logic [63:0] common, input logic [47:0] descriptor,
                                   input logic counted);
    int found;
    entry_t record;
    checks++;
    if (trace_ports[port]) begin
        $display("trace %0d: port %0d emits %0h at 0x%016h", cycle, port, descriptor, common);
    end
    found = -1;
    for (int i = ring_head[port]; i != ring_tail[port]; i = (i + 1) % RING) begin
        if (ring[port][i].descriptor == descriptor) begin
            found = i;
            break;
        end
    end
    if (found < 0) begin
        errors++;
        $display("ERROR at %0.1f ns: port %0d emitted record %0h at 0x%016h, which it never accepted or already emitted",
                 $realtime, port, descriptor, common);
        return;
    end
    while (ring_head[port] != found) begin
        drop_head(port, counted);
    end
    record = ring[port][found];
    ring_head[port] = (found + 1) % RING;
    if (record.kind == CLASS_ACCEPT || record.kind == CLASS_EITHER) begin
        live[port]--;
    end
    if (record.kind == CLASS_LATE || record.kind == CLASS_ABSENT) begin
        errors++;
        $display("ERROR at %0.1f ns: port %0d emitted record %0h (local 0x%016h), which must be dropped as %s",
                 $realtime, port, descriptor, record.stamp, record.kind == CLASS_LATE ? "late" : "absent");
    end
    if (common != record.common_before && !(record.two_states && common == record.common_after)) begin
        errors++;
        $display("ERROR at %0.1f ns: port %0d record %0h (local 0x%016h) left with common time 0x%016h, expected 0x%016h%s",
                 $realtime, port, descriptor, record.stamp, common, record.two_states ? record.common_after : record.common_before,
                 record.two_states ? $sformatf(" or 0x%016h", record.common_before) : "");
    end
    if (last_out_valid && core_idle_limit != 0 && written_idle_limit != 0) begin
        if (earlier(common, last_out_time) || (common == last_out_time && port < last_out_port && record.kind == CLASS_ACCEPT)) begin
            errors++;
            $display("ERROR at %0.1f ns: record of port %0d at 0x%016h left after port %0d at 0x%016h, out of order",
                     $realtime, port, common, last_out_port, last_out_time);
        end
    end
    if (int'(port) == probe_port) begin
        probe_worst = cycle - record.cycle > probe_worst ? cycle - record.cycle : probe_worst;
        if (probe_limit > 0 && cycle - record.cycle > probe_limit) begin
            errors++;
            $display("ERROR at %0.1f ns: probe record of port %0d took %0d cycles, more than %0d: a bound lags",
                     $realtime, port, cycle - record.cycle, probe_limit);
        end
    end
    latency_last[port] = cycle - record.cycle;
    if (int'(port) == rejoin_port) begin
        rejoin_times.delete(descriptor);
    end
    if (rejoin_port >= 0 && cycle <= rejoin_cutoff && (!rejoin_floor_valid || earlier(rejoin_floor, common))) begin
        rejoin_floor = common;
        rejoin_floor_valid = 1'b1;
    end
    if (int'(port) == watch_port && record.cycle >= watch_from && counted) begin
        watch_left++;
    end
    port_last_out[port] = common;
    port_last_out_valid[port] = 1'b1;
    note_reach(common);
    last_out_time = common;
    last_out_port = port;
    last_out_valid = 1'b1;
    last_out_cycle = cycle;
    records_out_total++;
    if (counted) begin
        emitted[port]++;
        records_out++;
    end
endfunction

// Forget every record of the core after its reset
function automatic void flush_all(input logic counted);
    for (int k = 0; k < PORTS; k++) begin
        while (ring_head[k] != ring_tail[k]) begin
            drop_head(k, counted);
        end
        previous_valid[k] = 1'b0;
    end
endfunction

function automatic int live_total();
    int total;
    total = 0;
    for (int k = 0; k < PORTS; k++) begin
        total += live[k];
    end
    return total;
endfunction

function automatic logic accept_pending();
    for (int k = 0; k < PORTS; k++) begin
        for (int i = ring_head[k]; i != ring_tail[k]; i = (i + 1) % RING) begin
            if (ring[k][i].kind == CLASS_ACCEPT) begin
                return 1'b1;
            end
        end
    end
    return 1'b0;
endfunction

function automatic logic [47:0] make_descriptor(input int port, input int number);
    logic [43:0] salt;
    salt = 44'(64'(number) * 64'h9E37_79B9_7F4A + 64'(port) * 64'h7F4A_7C15 + 64'(seed) * 64'h3C6E_F372);
    return {4'(port), salt};
endfunction

// Serve the predicted state for one sample
function automatic void predict_sample(input int port, input logic [63:0] local_time, input logic [63:0] master_time);
    logic relocked;
    servo_t next;
    if (bound_valid[port] && window_end[port] < cycle) begin
        carry_bound(port);
    end
    next = serve(port_servo[port], core_gains, local_time, master_time, relocked);
    port_servo_old[port] = port_servo[port];
    port_servo[port] = next;
    window_end[port] = cycle + SERVO_WINDOW;
    for (int k = port & ~3; k < (port & ~3) + 4; k++) begin
        if (k != port && window_end[k] >= cycle) begin
            window_end[port] += SERVO_WINDOW;
        end
    end
    raise_valid[port] = 1'b0;
    // A record that may now convert below its predecessor may be late
    for (int i = ring_head[port]; i != ring_tail[port]; i = (i + 1) % RING) begin
        if (ring[port][i].cycle + SERVO_WINDOW >= cycle) begin
            logic        known;
            logic [63:0] prior;
            known = i != ring_head[port] || port_last_out_valid[port];
            prior = i != ring_head[port] ? ring[port][(i + RING - 1) % RING].common_before : port_last_out[port];
            ring[port][i].common_after = convert(next, ring[port][i].stamp);
            ring[port][i].two_states = ring[port][i].common_after != ring[port][i].common_before;
            if (ring[port][i].kind == CLASS_ACCEPT && (!known || earlier(ring[port][i].common_after, prior))
                && earlier(ring[port][i].common_after, ring[port][i].common_before)) begin
                ring[port][i].kind = CLASS_EITHER;
            end
        end
    end
    if (previous_valid[port] && previous[port].cycle + SERVO_WINDOW >= cycle) begin
        previous[port].common_after = convert(next, previous[port].stamp);
        previous[port].two_states = previous[port].common_after != previous[port].common_before;
    end
    if (relocked || lock_unknown[port]) begin
        lock_unknown[port] = 1'b0;
        previous_valid[port] = 1'b0;
        bound_valid[port] = 1'b0;
        unsure_until[port] = unsure_until[port] > cycle + 64 ? unsure_until[port] : cycle + 64;
        for (int i = ring_head[port]; i != ring_tail[port]; i = (i + 1) % RING) begin
            if (ring[port][i].cycle + 64 >= cycle && ring[port][i].kind != CLASS_EITHER) begin
                if (ring[port][i].kind != CLASS_ACCEPT) begin
                    live[port]++;
                end
                ring[port][i].kind = CLASS_EITHER;
            end
        end
    end

    // Let a relock discard every record that the port still holds, and let its new records fall behind
    if (relocked && port_servo_old[port].locked) begin
        note_reach(bound_ceiling(port, port_servo_old[port]));
        for (int i = ring_head[port]; i != ring_tail[port]; i = (i + 1) % RING) begin
            if (ring[port][i].kind == CLASS_ACCEPT) begin
                ring[port][i].kind = CLASS_EITHER;
            end
        end
        drops_possible[port] = 1'b1;
        behind_possible[port] = 1'b1;
        last_relock[port] = cycle;
    end
endfunction

// Schedule a sync sample
task automatic sample_at(input int when, input int port, input int kind, input logic [63:0] local_time,
                         input logic [63:0] master_time);
    int next;
    next = (sample_tail + 1) % SAMPLES;
    if (next == sample_head) begin
        fail("too many sync samples scheduled");
        return;
    end
    sample_cycle[sample_tail] = when;
    sample_port[sample_tail] = port;
    sample_kind[sample_tail] = kind;
    sample_local[sample_tail] = local_time;
    sample_master[sample_tail] = master_time;
    sample_tail = next;
endtask

task automatic wait_samples_sent();
    while (sample_head != sample_tail) begin
        @(negedge clk_core);
    end
endtask

// Lock some ports with samples on consecutive cycles, master time plus a shift
task automatic lock_ports(input logic [15:0] ports, input logic [63:0] shift = 64'd0);
    int when;
    when = cycle + 2;
    for (int k = 0; k < port_count; k++) begin
        if (ports[k]) begin
            sample_at(when, k, SAMPLE_MASTER, 64'd0, shift);
            when++;
        end
    end
    wait_samples_sent();
    repeat (80) @(negedge clk_core);
endtask

task automatic traffic(input int port, input int mode, input int interval = 1, input int delay = 0, input int count = -1);
    traffic_mode[port] = mode;
    traffic_interval[port] = interval;
    traffic_rate[port] = interval;
    traffic_delay[port] = delay;
    traffic_left[port] = count;
    traffic_next[port] = cycle;
endtask

task automatic traffic_all(input logic [15:0] ports, input int mode, input int interval = 1, input int delay = 0);
    for (int k = 0; k < port_count; k++) begin
        if (ports[k]) begin
            traffic(k, mode, interval, delay);
            traffic_next[k] = cycle + (k * 7) % (interval > 0 ? interval : 1);
        end
    end
endtask

// Stop the generators and let the records already presented go
task automatic traffic_stop(input logic [15:0] ports = 16'hffff);
    logic waiting;
    int waited;
    for (int k = 0; k < port_count; k++) begin
        if (ports[k]) begin
            traffic_mode[k] = MODE_OFF;
        end
    end
    waited = 0;
    do begin
        @(negedge clk_core);
        waited++;
        waiting = 1'b0;
        for (int k = 0; k < port_count; k++) begin
            waiting |= ports[k] && (present_valid[k] || oneshot_valid[k]);
        end
    end while (waiting && waited < 2000);
    if (waiting) begin
        fail("a presented record was never taken");
    end
endtask

task automatic send_record(input int port, input logic [63:0] stamp);
    while (oneshot_valid[port]) begin
        @(negedge clk_core);
    end
    oneshot_stamp[port] = stamp;
    oneshot_valid[port] = 1'b1;
endtask

// Wait until every accepted record has left, then settle the scoreboard
task automatic drain(input string why, input int limit = 20000);
    int quiet;
    int waited;
    int quiet_needed;
    logic [31:0] largest;
    largest = 0;
    for (int k = 0; k < port_count; k++) begin
        if (core_allowance[k] > largest && core_enable[k]) begin
            largest = core_allowance[k];
        end
    end
    quiet_needed = int'(64'(largest) / CYCLE_UNITS) + 120;
    quiet = 0;
    waited = 0;
    drain_active = 1'b1;
    while (1) begin
        @(negedge clk_core);
        waited++;
        quiet = out_valid ? 0 : quiet + 1;
        if (live_count == 0 && quiet > 8) begin
            break;
        end
        if (quiet > quiet_needed && !accept_left || quiet > quiet_needed + 1000) begin
            break;
        end
        if (waited > limit) begin
            break;
        end
    end
    drain_active = 1'b0;
    if (accept_left) begin
        fail($sformatf("%s: accepted records still held after %0d cycles, %0d without output", why, waited, quiet));
    end
    flush_request = 1'b1;
    wait (!flush_request);
endtask

// Reset the core alone for a number of its cycles
task automatic core_reset_begin();
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_assert_cycle = cycle;
    flush_cycle = cycle + 8;
    core_configured = 1'b0;
    config_settled = 1'b0;
    core_state_request = 1'b1;
endtask

// Forget the core's state at its reset
function automatic void clear_core_state();
    for (int k = 0; k < PORTS; k++) begin
        port_servo[k] = SERVO_RESET;
        port_servo_old[k] = SERVO_RESET;
        window_end[k] = -1;
        lock_unknown[k] = 1'b0;
        raise_valid[k] = 1'b0;
        bound_valid[k] = 1'b0;
        transferred[k] = 0;
        emitted[k] = 0;
        late_expected[k] = 0;
        absent_expected[k] = 0;
        vanished[k] = 0;
        previous_valid[k] = 1'b0;
        port_last_out_valid[k] = 1'b0;
        behind_possible[k] = 1'b0;
        drops_possible[k] = 1'b0;
        last_relock[k] = -1;
    end
    records_out = 0;
    samples_sent = 0;
    last_out_valid = 1'b0;
    scale_reach_valid = 1'b0;
endfunction

task automatic core_reset_end();
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_cycle = cycle;
endtask

task automatic core_reset(input int cycles = 24);
    core_reset_begin();
    #(core_period_ns * cycles);
    core_reset_end();
endtask

// Reset the bus alone for a number of hclk cycles; returns at the releasing edge
task automatic bus_reset_begin();
    hresetn = 1'b0;
    bus_in_reset = 1'b1;
    bus_assert_cycle = cycle;
    written_to_reset_values();
    core_configured = 1'b0;
    config_settled = 1'b0;
    unsettle_request = 16'hffff;
endtask

task automatic bus_reset_end();
    hresetn = 1'b1;
    bus_in_reset = 1'b0;
    bus_release_cycle = cycle;
endtask

task automatic bus_reset(input int cycles = 4);
    @(negedge hclk);
    bus_reset_begin();
    repeat (cycles) @(negedge hclk);
    bus_reset_end();
endtask

// Bring the bench to a known state and reset both domains
task automatic bench_start();
    bench_ready = 1'b0;
    core_in_reset = 1'b1;
    bus_in_reset = 1'b1;
    core_assert_cycle = 0;
    core_release_cycle = -100;
    bus_assert_cycle = 0;
    bus_release_cycle = -100;
    flush_cycle = -1;
    sample_head = 0;
    sample_tail = 0;
    output_drops_allowed = 1'b0;
    sync_drops_allowed = 1'b0;
    probe_port = -1;
    probe_limit = 0;
    probe_worst = 0;
    written_to_reset_values();
    core_gains = '{kp: RESET_KP, ki: RESET_KI, step_limit: RESET_STEP_LIMIT, relock_limit: RESET_RELOCK_LIMIT};
    core_enable = '0;
    core_idle_limit = RESET_IDLE_LIMIT;
    set_master(64'h0123_4567_0000_0000 + 64'(seed) * 64'h1_0000_0000);
    for (int k = 0; k < port_count; k++) begin
        core_allowance[k] = RESET_ALLOWANCE;
        local_step[k] = NOMINAL_STEP;
        set_local(k, {8'(k * 17 + seed), 56'(k) * 56'h0013_5791_3579_1357});
        ring_head[k] = 0;
        ring_tail[k] = 0;
        live[k] = 0;
        unsure_until[k] = 0;
        settle_pending[k] = 1'b0;
        may_drop_output[k] = 1'b0;
        traffic_mode[k] = MODE_OFF;
        traffic_phase[k] = 0;
        traffic_spacing[k] = 64'd0;
        traffic_stamp[k] = 64'd0;
        oneshot_valid[k] = 1'b0;
        present_valid[k] = 1'b0;
        present_spaced[k] = 1'b0;
        wait_worst[k] = 0;
        sequence_number[k] = 0;
    end
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    core_reset_begin();
    bus_reset_begin();
    repeat (40) @(negedge clk_core);
    @(negedge hclk);
    bus_reset_end();
    core_reset_end();
    bench_ready = 1'b1;
    config_wait("first configuration");
endtask

// Advance the clocks, drive the ports and watch the outputs at each falling edge
always @(negedge clk_core) begin
    logic in_window;
    cycle = cycle + 1;
    master_accumulator = master_accumulator + 96'(NOMINAL_STEP);
    master_now = master_accumulator[95:32];
    for (int k = 0; k < PORTS; k++) begin
        local_accumulator[k] = local_accumulator[k] + 96'(local_step[k]);
        local_now[k] = local_accumulator[k][95:32];
    end

    in_window = bench_ready && ((core_in_reset && cycle >= core_assert_cycle + 7)
                                || (!core_in_reset && cycle <= core_release_cycle + 5));

    // Serve the sequencer's requests
    if (core_state_request) begin
        clear_core_state();
        core_state_request = 1'b0;
    end
    if (unsettle_request != 0) begin
        unsettle(unsettle_request);
        if (bus_in_reset) begin
            for (int k = 0; k < PORTS; k++) begin
                lock_unknown[k] = port_servo[k].locked;
            end
        end
        unsettle_request = '0;
    end
    if (apply_request) begin
        apply_written();
        apply_request = 1'b0;
    end
    if (flush_request) begin
        flush_all(1'b1);
        flush_request = 1'b0;
    end
    if (drain_active) begin
        live_count = live_total();
        accept_left = accept_pending();
    end

    // Restart the order check after an idle time, as the output stage does
    if (last_out_valid && core_idle_limit != 0 && cycle - last_out_cycle >= int'(core_idle_limit)) begin
        last_out_valid = 1'b0;
    end

    // Settle scoreboard state after a reset
    if (cycle == flush_cycle) begin
        flush_all(1'b0);
    end

    // Watch the outputs
    if (bench_ready && !(core_in_reset && cycle < core_assert_cycle + 7)) begin
        if ($isunknown({cap_ready, out_valid})) begin
            fail($sformatf("cap_ready %b or out_valid %b is unknown", cap_ready, out_valid));
        end
        if (in_window && (cap_ready !== 16'h0 || out_valid !== 1'b0)) begin
            fail($sformatf("cap_ready 0x%04h out_valid %b while the core is in reset", cap_ready, out_valid));
        end
        if (bus_in_reset && cycle >= bus_assert_cycle + 12 && cap_ready !== 16'h0) begin
            fail($sformatf("cap_ready 0x%04h while the bus is in reset", cap_ready));
        end
    end
    if (bench_ready && out_valid === 1'b1 && !in_window) begin
        if ($isunknown({out_port, out_timestamp, out_descriptor})) begin
            fail("a merged record has unknown bits");
        end else begin
            record_out(out_port, out_timestamp, out_descriptor, !core_in_reset);
        end
    end

    // Drive the capture ports
    for (int k = 0; k < PORTS; k++) begin
        if (!present_valid[k]) begin
            logic start;
            start = 1'b0;
            if (oneshot_valid[k]) begin
                present_stamp[k] = oneshot_stamp[k];
                present_punctual[k] = 1'b0;
                present_spaced[k] = 1'b0;
                oneshot_valid[k] = 1'b0;
                start = 1'b1;
            end else if (traffic_left[k] != 0) begin
                case (traffic_mode[k])
                    MODE_PERIODIC: start = cycle >= traffic_next[k];
                    MODE_SATURATE: start = 1'b1;
                    MODE_RATE: begin
                        traffic_phase[k] += traffic_rate[k];
                        if (traffic_phase[k] >= 3000) begin
                            traffic_phase[k] -= 3000;
                            start = 1'b1;
                        end
                    end
                    MODE_SPACED: start = !earlier(local_now[k], traffic_stamp[k]);
                    default: start = 1'b0;
                endcase
                if (start) begin
                    present_punctual[k] = traffic_mode[k] != MODE_SPACED;
                    present_spaced[k] = traffic_mode[k] == MODE_SPACED;
                    if (traffic_mode[k] == MODE_SPACED) begin
                        present_stamp[k] = traffic_stamp[k];
                        traffic_stamp[k] = traffic_stamp[k] + traffic_spacing[k];
                    end
                    if (traffic_left[k] > 0) begin
                        traffic_left[k]--;
                    end
                end
            end
            if (start) begin
                present_valid[k] = 1'b1;
                present_descriptor[k] = make_descriptor(k, sequence_number[k]);
                sequence_number[k]++;
            end
        end
        if (present_valid[k] && present_punctual[k]) begin
            present_stamp[k] = local_now[k] - 64'(longint'(traffic_delay[k])) * CYCLE_UNITS;
        end
        cap_valid[k] <= present_valid[k];
        cap_timestamp[64 * k +: 64] <= present_stamp[k];
        cap_descriptor[48 * k +: 48] <= present_descriptor[k];
        if (present_valid[k] && present_spaced[k]) begin
            note_wait(k, present_stamp[k]);
        end
        if (present_valid[k] && cap_ready[k] === 1'b1 && bench_ready) begin
            present_valid[k] = 1'b0;
            traffic_next[k] = cycle + traffic_interval[k];
            if (!(core_in_reset && cycle < core_assert_cycle + 7)) begin
                record_transferred(k, present_stamp[k], present_descriptor[k]);
            end
        end
    end

    // Drive the sync samples
    sync_valid <= 1'b0;
    if (sample_head != sample_tail && cycle >= sample_cycle[sample_head]) begin
        int port;
        logic [63:0] local_time;
        logic [63:0] master_time;
        port = sample_port[sample_head];
        local_time = sample_local[sample_head];
        master_time = sample_master[sample_head];
        if (sample_kind[sample_head] == SAMPLE_ANCHOR) begin
            set_local(port, local_time);
        end else if (sample_kind[sample_head] != SAMPLE_EXPLICIT) begin
            local_time = local_now[port];
        end
        if (sample_kind[sample_head] == SAMPLE_MASTER) begin
            master_time = master_now + sample_master[sample_head];
        end else if (sample_kind[sample_head] == SAMPLE_ERROR) begin
            master_time = convert(port_servo[port], local_time) + sample_master[sample_head];
        end
        if (trace_ports[port]) begin
            $display("trace %0d: sample for port %0d, local 0x%016h master 0x%016h", cycle, port, local_time, master_time);
        end
        sync_valid <= 1'b1;
        sync_port <= 4'(port);
        sync_local_time <= local_time;
        sync_master_time <= master_time;
        if (core_configured && config_settled && !core_in_reset) begin
            samples_sent++;
            predict_sample(port, local_time, master_time);
        end
        sample_head = (sample_head + 1) % SAMPLES;
    end

    // Retire old drops
    for (int k = 0; k < PORTS; k++) begin
        while (ring_head[k] != ring_tail[k] && ring[k][ring_head[k]].cycle + 400 < cycle
               && (ring[k][ring_head[k]].kind == CLASS_LATE || ring[k][ring_head[k]].kind == CLASS_ABSENT)) begin
            drop_head(k, 1'b1);
        end
    end
end

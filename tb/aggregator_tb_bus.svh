// AHB-Lite master and register mirror

localparam logic [11:0] ADDRESS_ID              = 12'h000;
localparam logic [11:0] ADDRESS_CONTROL         = 12'h004;
localparam logic [11:0] ADDRESS_STATUS          = 12'h008;
localparam logic [11:0] ADDRESS_KP              = 12'h010;
localparam logic [11:0] ADDRESS_KI              = 12'h014;
localparam logic [11:0] ADDRESS_LOCAL_STEP_FRAC = 12'h018;
localparam logic [11:0] ADDRESS_LOCAL_STEP_INT  = 12'h01C;
localparam logic [11:0] ADDRESS_TRIM_SHIFT      = 12'h020;
localparam logic [11:0] ADDRESS_STEP_LIMIT      = 12'h024;
localparam logic [11:0] ADDRESS_RELOCK_LIMIT    = 12'h028;
localparam logic [11:0] ADDRESS_PORT_ENABLE     = 12'h02C;
localparam logic [11:0] ADDRESS_STATUS_PORT     = 12'h030;
localparam logic [11:0] ADDRESS_IDLE_LIMIT      = 12'h034;
localparam logic [11:0] ADDRESS_ALLOWANCE       = 12'h040;
localparam logic [11:0] ADDRESS_ACCEPTED        = 12'h100;
localparam logic [11:0] ADDRESS_LATE            = 12'h140;
localparam logic [11:0] ADDRESS_ABSENT          = 12'h180;
localparam logic [11:0] ADDRESS_MERGED          = 12'h1C0;
localparam logic [11:0] ADDRESS_OUTPUT_DROPPED  = 12'h1C4;
localparam logic [11:0] ADDRESS_SYNC_TAKEN      = 12'h1C8;
localparam logic [11:0] ADDRESS_SYNC_DROPPED    = 12'h1CC;
localparam logic [11:0] ADDRESS_STATUS_RATE     = 12'h1D0;
localparam logic [11:0] ADDRESS_STATUS_OFFSET   = 12'h1D4;
localparam logic [11:0] ADDRESS_STATUS_ANCHOR   = 12'h1DC;
localparam logic [11:0] ADDRESS_STATUS_LOCKED   = 12'h1E4;

localparam logic [31:0] ID_VALUE = 32'h4147_0100;
localparam logic [31:0] RESET_KP = 32'h4000_0000;
localparam logic [31:0] RESET_KI = 32'h0000_0100;
localparam logic [31:0] RESET_STEP_FRAC = 32'h1111_1111;
localparam logic [31:0] RESET_STEP_INT = 32'd69905;
localparam logic [31:0] RESET_TRIM_SHIFT = 32'd20;
localparam logic [31:0] RESET_STEP_LIMIT = 32'h0010_0000;
localparam logic [31:0] RESET_RELOCK_LIMIT = 32'h0400_0000;
localparam logic [31:0] RESET_IDLE_LIMIT = 32'h4000_0000;
localparam logic [31:0] RESET_ALLOWANCE = 32'h0100_0000;

localparam int STATUS_CFG_BUSY = 0;
localparam int STATUS_CFG_PENDING = 1;
localparam int STATUS_SNAPSHOT_BUSY = 2;
localparam int STATUS_CORE_READY = 3;

// Register values as written, and as the core holds them
logic [31:0] written_kp;
logic [31:0] written_ki;
logic [31:0] written_trim_shift;
logic [31:0] written_step_limit;
logic [31:0] written_relock_limit;
logic [15:0] written_enable;
logic [3:0]  written_status_port;
logic [31:0] written_idle_limit;
logic [31:0] written_allowance [PORTS];

gains_t      core_gains;
logic [15:0] core_enable;
logic [31:0] core_idle_limit;
logic [31:0] core_allowance [PORTS];
logic        core_configured;
logic        config_settled;

// Take the written values as the core's own
function automatic void apply_written();
    core_gains.kp = written_kp;
    core_gains.ki = written_ki;
    core_gains.step_limit = written_step_limit;
    core_gains.relock_limit = written_relock_limit;
    core_idle_limit = written_idle_limit;
    for (int k = 0; k < PORTS; k++) begin
        core_allowance[k] = written_allowance[k];
        if (!written_enable[k]) begin
            port_servo[k].locked = 1'b0;
            lock_unknown[k] = 1'b0;
        end
    end
    core_enable = written_enable;
    core_configured = 1'b1;
    config_settled = 1'b1;
    settle_at(cycle + 8);
endfunction

function automatic void written_to_reset_values();
    written_kp = RESET_KP;
    written_ki = RESET_KI;
    written_trim_shift = RESET_TRIM_SHIFT;
    written_step_limit = RESET_STEP_LIMIT;
    written_relock_limit = RESET_RELOCK_LIMIT;
    written_enable = '0;
    written_status_port = '0;
    written_idle_limit = RESET_IDLE_LIMIT;
    for (int k = 0; k < port_count; k++) begin
        written_allowance[k] = RESET_ALLOWANCE;
    end
endfunction

// Bus requests, served by one process
logic [11:0] request_address;
logic        request_write;
logic [31:0] request_data;
logic [2:0]  request_size;
logic [1:0]  request_trans;
logic        request_select;
logic        request_ready;
logic        request_aligned;
logic        request_pipelined;
logic        request_follow;
logic [11:0] request_follow_address;
logic [31:0] request_follow_data;
logic [31:0] response_data;
logic [31:0] phase_end_data;
int          requests = 0;
int          responses = 0;

// Drive hready from the only slave
logic        hready_low = 1'b0;
assign hready = hreadyout & ~hready_low;

// Drive one address phase and its data phase
// With aligned set, the address phase starts at once, so that it can fall in the first cycle after a reset.
// With pipelined set, a transfer of the other direction to the same address follows in the data phase.
// With follow set, a write to follow_address follows in the data phase of a write.
task automatic bus_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                            output logic [31:0] read_data, input logic [2:0] size = 3'd2,
                            input logic [1:0] trans = 2'b10, input logic select = 1'b1,
                            input logic ready = 1'b1, input logic aligned = 1'b0, input logic pipelined = 1'b0,
                            input logic follow = 1'b0, input logic [11:0] follow_address = '0,
                            input logic [31:0] follow_data = '0);
    request_address = address;
    request_write = write;
    request_data = data;
    request_size = size;
    request_trans = trans;
    request_select = select;
    request_ready = ready;
    request_aligned = aligned;
    request_pipelined = pipelined;
    request_follow = follow;
    request_follow_address = follow_address;
    request_follow_data = follow_data;
    requests++;
    wait (responses == requests);
    read_data = response_data;
endtask

// Hold the bus until hreadyout ends the data phase, then go to the next cycle
task automatic bus_advance();
    while (hreadyout !== 1'b1) begin
        @(negedge hclk);
    end
    phase_end_data = hrdata;
    @(negedge hclk);
endtask

// Serve the bus requests
// Every bus input changes at a falling edge of hclk, where the slave's outputs are also read.
initial begin
    forever begin
        wait (requests != responses);
        if (!request_aligned) begin
            @(negedge hclk);
        end

        // Drive the address phase
        hsel = request_select;
        haddr = request_address;
        htrans = request_trans;
        hwrite = request_write;
        hsize = request_size;
        hready_low = ~request_ready;
        hburst = 3'(seed);
        hprot = 4'(request_address >> 2);
        bus_advance();

        // Drive the data phase
        hwdata = request_data;
        hready_low = 1'b0;

        // Start the other transfer of a pipelined pair
        if (request_pipelined) begin
            hwrite = ~request_write;
            bus_advance();
        end

        // Start the second write of a back-to-back pair
        if (request_follow) begin
            haddr = request_follow_address;
            hprot = 4'(request_follow_address >> 2);
            bus_advance();
            hwdata = request_follow_data;
        end

        // Idle the bus until the last data phase ends
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        while (hreadyout !== 1'b1) begin
            @(negedge hclk);
        end

        // Return the read's word
        response_data = request_pipelined && !request_write ? phase_end_data : hrdata;
        responses++;
    end
end

task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input logic aligned = 1'b0);
    logic [31:0] ignored;
    bus_transfer(address, 1'b1, data, ignored, 3'd2, 2'b10, 1'b1, 1'b1, aligned);
endtask

task automatic bus_read(input logic [11:0] address, output logic [31:0] data, input logic aligned = 1'b0);
    bus_transfer(address, 1'b0, 32'h0, data, 3'd2, 2'b10, 1'b1, 1'b1, aligned);
endtask

task automatic bus_check(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    bus_read(address, data);
    expect_equal($sformatf("register 0x%03h", address), 64'(data), 64'(wanted));
endtask

task automatic bus_read64(input logic [11:0] address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    bus_read(address, low);
    bus_read(address + 12'h4, high);
    data = {high, low};
endtask

// Note what a configuration write changes
function automatic void note_config(input logic [11:0] address, input logic [31:0] data);
    logic [15:0] touched;
    touched = '0;
    case (address)
        ADDRESS_KP:           written_kp = data;
        ADDRESS_KI:           written_ki = data;
        ADDRESS_TRIM_SHIFT:   written_trim_shift = data & 32'h1f;
        ADDRESS_STEP_LIMIT:   written_step_limit = data;
        ADDRESS_RELOCK_LIMIT: written_relock_limit = data;
        ADDRESS_PORT_ENABLE: begin
            touched = written_enable ^ data[15:0];
            written_enable = data[15:0];
        end
        ADDRESS_STATUS_PORT:  written_status_port = data[3:0];
        ADDRESS_IDLE_LIMIT:   written_idle_limit = data;
        default: begin
            if (address >= ADDRESS_ALLOWANCE && address < ADDRESS_ALLOWANCE + 12'h40) begin
                touched[(address - ADDRESS_ALLOWANCE) >> 2] = written_allowance[(address - ADDRESS_ALLOWANCE) >> 2] != data;
                written_allowance[(address - ADDRESS_ALLOWANCE) >> 2] = data;
            end
        end
    endcase
    config_settled = 1'b0;
    unsettle_request |= touched;
endfunction

// Write a configuration register
task automatic config_write(input logic [11:0] address, input logic [31:0] data, input logic aligned = 1'b0);
    note_config(address, data);
    bus_write(address, data, aligned);
endtask

// Write two registers in back-to-back address phases, the second a configuration register
task automatic bus_write_pair(input logic [11:0] address, input logic [31:0] data,
                              input logic [11:0] next_address, input logic [31:0] next_data);
    logic [31:0] ignored;
    note_config(next_address, next_data);
    bus_transfer(address, 1'b1, data, ignored, 3'd2, 2'b10, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, next_address, next_data);
endtask

task automatic config_allowance_all(input logic [31:0] value);
    for (int k = 0; k < port_count; k++) begin
        config_write(ADDRESS_ALLOWANCE + 12'(4 * k), value);
    end
endtask

// Wait until the core holds the configuration as written
task automatic config_wait(input string why = "configuration");
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
        bus_read(ADDRESS_STATUS, status);
        polls++;
        if (polls > 400) begin
            fail($sformatf("%s: STATUS stays 0x%0h, the core never holds its configuration", why, status));
            return;
        end
    end while (status[STATUS_CFG_BUSY] || status[STATUS_CFG_PENDING] || !status[STATUS_CORE_READY]);
    apply_request = 1'b1;
    wait (!apply_request);
endtask

// Take a snapshot of the counters and status
task automatic snapshot(input string why = "snapshot");
    bus_write(ADDRESS_CONTROL, 32'h1);
    wait_snapshot(why);
endtask

task automatic wait_snapshot(input string why);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
        bus_read(ADDRESS_STATUS, status);
        polls++;
        if (polls > 200) begin
            fail($sformatf("%s: SNAPSHOT_BUSY never clears", why));
            return;
        end
    end while (status[STATUS_SNAPSHOT_BUSY]);
endtask

// Compare every counter with the records seen
task automatic check_counters(input string why);
    logic [31:0] accepted;
    logic [31:0] late;
    logic [31:0] absent;
    logic [31:0] merged;
    logic [31:0] dropped;
    logic [31:0] taken;
    logic [31:0] replaced;
    logic [31:0] accepted_sum;
    logic [31:0] late_sum;
    logic        drops_expected;
    int          errors_before;
    string       verdict;
    errors_before = errors;
    snapshot(why);
    accepted_sum = 0;
    late_sum = 0;
    drops_expected = output_drops_allowed;
    for (int k = 0; k < port_count; k++) begin
        bus_read(ADDRESS_ACCEPTED + 12'(4 * k), accepted);
        bus_read(ADDRESS_LATE + 12'(4 * k), late);
        bus_read(ADDRESS_ABSENT + 12'(4 * k), absent);
        accepted_sum += accepted;
        late_sum += late;
        checks++;
        if (accepted + late + absent != transferred[k]) begin
            fail($sformatf("%s: port %0d counts %0d accepted + %0d late + %0d absent, but %0d records were transferred",
                           why, k, accepted, late, absent, transferred[k]));
        end
        drops_expected |= drops_possible[k];
        if (accepted < emitted[k] || (!output_drops_allowed && !drops_possible[k] && accepted != emitted[k])) begin
            fail($sformatf("%s: port %0d ACCEPTED is %0d and %0d of its records left", why, k, accepted, emitted[k]));
        end
        if (late < late_expected[k]) begin
            fail($sformatf("%s: port %0d LATE is %0d, at least %0d were late", why, k, late, late_expected[k]));
        end
        if (absent < absent_expected[k]) begin
            fail($sformatf("%s: port %0d ABSENT is %0d, at least %0d were absent", why, k, absent, absent_expected[k]));
        end
    end
    bus_read(ADDRESS_MERGED, merged);
    bus_read(ADDRESS_OUTPUT_DROPPED, dropped);
    bus_read(ADDRESS_SYNC_TAKEN, taken);
    bus_read(ADDRESS_SYNC_DROPPED, replaced);
    expect_equal({why, ": MERGED"}, 64'(merged), 64'(records_out));
    expect_equal({why, ": ACCEPTED sum"}, 64'(accepted_sum), 64'(merged + dropped));
    if (!drops_expected) begin
        expect_equal({why, ": OUTPUT_DROPPED"}, 64'(dropped), 64'd0);
    end
    expect_equal({why, ": SYNC_TAKEN + SYNC_DROPPED"}, 64'(taken + replaced), 64'(samples_sent));
    if (!sync_drops_allowed) begin
        expect_equal({why, ": SYNC_DROPPED"}, 64'(replaced), 64'd0);
    end
    last_output_dropped = dropped;
    last_sync_dropped = replaced;
    verdict = errors == errors_before ? "agree" : "disagree";
    step($sformatf("%s: counters %s (%0d merged, %0d late, %0d dropped at the output, %0d samples taken)",
                   why, verdict, merged, late_sum, dropped, taken));
endtask

// Read the servo state of one port and compare it with the prediction
task automatic check_servo(input int port, input servo_t wanted, input string why);
    logic [31:0] rate;
    logic [63:0] offset;
    logic [63:0] anchor;
    logic [31:0] locked;
    if (written_status_port != 4'(port)) begin
        config_write(ADDRESS_STATUS_PORT, 32'(port));
        config_wait({why, ": STATUS_PORT"});
    end
    snapshot(why);
    bus_read(ADDRESS_STATUS_RATE, rate);
    bus_read64(ADDRESS_STATUS_OFFSET, offset);
    bus_read64(ADDRESS_STATUS_ANCHOR, anchor);
    bus_read(ADDRESS_STATUS_LOCKED, locked);
    expect_equal($sformatf("%s: port %0d STATUS_RATE", why, port), 64'(rate), {32'h0, wanted.rate});
    expect_equal($sformatf("%s: port %0d STATUS_OFFSET", why, port), offset, wanted.offset);
    expect_equal($sformatf("%s: port %0d STATUS_ANCHOR", why, port), anchor, wanted.anchor);
    expect_equal($sformatf("%s: port %0d STATUS_LOCKED", why, port), 64'(locked), 64'(wanted.locked));
endtask

// Read the servo state of the last snapshot
task automatic read_servo_status(output servo_t seen);
    logic [31:0] rate;
    logic [31:0] locked;
    bus_read(ADDRESS_STATUS_RATE, rate);
    bus_read64(ADDRESS_STATUS_OFFSET, seen.offset);
    bus_read64(ADDRESS_STATUS_ANCHOR, seen.anchor);
    bus_read(ADDRESS_STATUS_LOCKED, locked);
    seen.rate = rate;
    seen.locked = locked == 32'd1;
endtask

// Format a servo state for a message
function automatic string servo_text(input servo_t servo);
    return $sformatf("rate 0x%08h offset 0x%016h anchor 0x%016h locked %0d", servo.rate, servo.offset, servo.anchor, servo.locked);
endfunction

// Bus monitor state
logic        monitor_armed = 1'b0;
logic        read_first_cycle = 1'b0;
logic        read_second_cycle = 1'b0;
logic [11:0] read_address = '0;
logic [31:0] hrdata_before = '0;
logic        hrdata_may_change = 1'b0;

// Check the slave's outputs in every cycle, at the edge that ends it
// Start at the first edge in reset, since the slave's state is unknown before its reset acts.
always @(posedge hclk) begin
    if (monitor_armed) begin

        // Check the response signals
        if (hresp !== 1'b0) begin
            fail($sformatf("hresp is %b: the slave must always answer OKAY", hresp));
        end
        if ($isunknown(hreadyout)) begin
            fail($sformatf("hreadyout is %b: it must never be unknown", hreadyout));
        end else if (hresetn !== 1'b1) begin
            if (hreadyout !== 1'b1) begin
                fail("hreadyout is 0 while hresetn is asserted");
            end
        end else if (read_first_cycle) begin
            if (hreadyout !== 1'b0) begin
                fail($sformatf("read of 0x%03h has no wait state: hreadyout is 1 in the first cycle of its data phase",
                               read_address));
            end
        end else if (read_second_cycle) begin
            if (hreadyout !== 1'b1) begin
                fail($sformatf("read of 0x%03h: hreadyout is 0 in the second cycle of its data phase, which must last two cycles",
                               read_address));
            end
        end else if (hreadyout !== 1'b1) begin
            fail("hreadyout is 0 in a cycle that is not the first data-phase cycle of a read");
        end

        // Check that hrdata moved only at the end of a wait state
        if (hrdata !== hrdata_before && !hrdata_may_change) begin
            fail($sformatf("hrdata changed from 0x%08h to 0x%08h at an edge that does not end a read's wait state",
                           hrdata_before, hrdata));
        end
    end

    // Leave hrdata free at an edge in reset, which may clear it.
    hrdata_before = hrdata;
    hrdata_may_change = hresetn !== 1'b1 || read_first_cycle;

    // Follow the data phase of each read that is taken
    if (hresetn !== 1'b1) begin
        monitor_armed = 1'b1;
        read_first_cycle = 1'b0;
        read_second_cycle = 1'b0;
    end else begin
        read_second_cycle = read_first_cycle || (read_second_cycle && hreadyout !== 1'b1);
        read_first_cycle = 1'b0;
        if (hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1 && hwrite === 1'b0) begin
            read_first_cycle = 1'b1;
            read_second_cycle = 1'b0;
            read_address = haddr;
        end
    end
end

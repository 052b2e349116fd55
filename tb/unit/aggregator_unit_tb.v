// Aggregator top-level unit testbench

`timescale 1ns/1ps

module aggregator_unit_tb;

    // Clocks
    reg clk_core = 1'b0;
    reg hclk = 1'b0;

    always #0.53333 clk_core = ~clk_core;
    always #1.25 hclk = ~hclk;

    // Ports
    reg           rst_core_n = 1'b0;
    reg           hresetn = 1'b0;
    reg  [15:0]   cap_valid = 16'd0;
    wire [15:0]   cap_ready;
    reg  [1023:0] cap_timestamp = 1024'd0;
    reg  [767:0]  cap_descriptor = 768'd0;
    reg           sync_valid = 1'b0;
    reg  [3:0]    sync_port = 4'd0;
    reg  [63:0]   sync_local_time = 64'd0;
    reg  [63:0]   sync_master_time = 64'd0;
    wire          out_valid;
    wire [3:0]    out_port;
    wire [63:0]   out_timestamp;
    wire [47:0]   out_descriptor;
    reg           hsel = 1'b0;
    reg  [11:0]   haddr = 12'd0;
    reg  [1:0]    htrans = 2'd0;
    reg           hwrite = 1'b0;
    reg  [2:0]    hsize = 3'd2;
    reg  [2:0]    hburst = 3'd0;
    reg  [3:0]    hprot = 4'd0;
    reg  [31:0]   hwdata = 32'd0;
    wire          hready;
    wire [31:0]   hrdata;
    wire          hreadyout;
    wire          hresp;
    reg           scan_en = 1'b0;
    reg  [21:0]   scan_in = 22'd0;
    wire [21:0]   scan_out;

    aggregator dut (
        .clk_core (clk_core), .hclk (hclk), .rst_core_n (rst_core_n), .hresetn (hresetn),
        .cap_valid (cap_valid), .cap_ready (cap_ready), .cap_timestamp (cap_timestamp), .cap_descriptor (cap_descriptor),
        .sync_valid (sync_valid), .sync_port (sync_port), .sync_local_time (sync_local_time), .sync_master_time (sync_master_time),
        .out_valid (out_valid), .out_port (out_port), .out_timestamp (out_timestamp), .out_descriptor (out_descriptor),
        .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite), .hsize (hsize), .hburst (hburst), .hprot (hprot),
        .hwdata (hwdata), .hready (hready), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
        .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
    );

    // Partition outputs driven by the testbench
    reg           merged_valid = 1'b0;
    reg  [3:0]    merged_port = 4'd0;
    reg  [63:0]   merged_timestamp = 64'd0;
    reg  [47:0]   merged_descriptor = 48'd0;
    reg  [15:0]   event_accepted = 16'd0;
    reg  [15:0]   event_late = 16'd0;
    reg  [15:0]   event_absent = 16'd0;
    reg  [3:0]    event_sync_taken = 4'd0;
    reg  [3:0]    event_sync_dropped = 4'd0;

    // Live servo state of the selected port in each normalizer
    reg  [127:0]  status_rate = 128'd0;
    reg  [255:0]  status_offset = 256'd0;
    reg  [255:0]  status_anchor = 256'd0;
    reg  [3:0]    status_locked = 4'd0;

    // Status readback of the four normalizers
    // Each partition registers the strobe and the word select at its edge,
    // holds the live state one edge after the strobe is registered, and
    // registers the selected word.
    reg           status_capture_in = 1'b0;
    reg  [2:0]    status_word_in = 3'd0;
    reg  [127:0]  held_rate = 128'd0;
    reg  [255:0]  held_offset = 256'd0;
    reg  [255:0]  held_anchor = 256'd0;
    reg  [3:0]    held_locked = 4'd0;
    reg  [127:0]  status_data = 128'd0;

    always @(posedge clk_core) begin : status_readback
        integer n;

        if (dut.core_reset === 1'b1) begin
            status_capture_in <= 1'b0;
            held_rate <= 128'd0;
            held_offset <= 256'd0;
            held_anchor <= 256'd0;
            held_locked <= 4'd0;
            status_data <= 128'd0;
        end else begin
            status_capture_in <= dut.status_capture;
            if (status_capture_in) begin
                held_rate <= status_rate;
                held_offset <= status_offset;
                held_anchor <= status_anchor;
                held_locked <= status_locked;
            end
            for (n = 0; n < 4; n = n + 1) begin
                case (status_word_in)
                    3'd0:    status_data[32*n +: 32] <= held_rate[32*n +: 32];
                    3'd1:    status_data[32*n +: 32] <= held_offset[64*n +: 32];
                    3'd2:    status_data[32*n +: 32] <= held_offset[64*n + 32 +: 32];
                    3'd3:    status_data[32*n +: 32] <= held_anchor[64*n +: 32];
                    3'd4:    status_data[32*n +: 32] <= held_anchor[64*n + 32 +: 32];
                    default: status_data[32*n +: 32] <= 32'd0;
                endcase
            end
        end
        status_word_in <= dut.status_word;
    end

    initial begin
        force dut.merged_valid = merged_valid;
        force dut.merged_port = merged_port;
        force dut.merged_timestamp = merged_timestamp;
        force dut.merged_descriptor = merged_descriptor;
        force dut.merged_discarded = 1'b0;
        force dut.event_accepted = event_accepted;
        force dut.event_late = event_late;
        force dut.event_absent = event_absent;
        force dut.event_sync_taken = event_sync_taken;
        force dut.event_sync_dropped = event_sync_dropped;
        force dut.status_data = status_data;
        force dut.status_locked = held_locked;
    end

    // Configuration held by the normalizers, normalizer 3 first
    wire [127:0] partition_kp = {dut.u_normalizer_3.gain_proportional, dut.u_normalizer_2.gain_proportional,
                                 dut.u_normalizer_1.gain_proportional, dut.u_normalizer_0.gain_proportional};
    wire [127:0] partition_ki = {dut.u_normalizer_3.gain_integral, dut.u_normalizer_2.gain_integral,
                                 dut.u_normalizer_1.gain_integral, dut.u_normalizer_0.gain_integral};
    wire [223:0] partition_local_step = {dut.u_normalizer_3.local_step, dut.u_normalizer_2.local_step,
                                         dut.u_normalizer_1.local_step, dut.u_normalizer_0.local_step};
    wire [19:0]  partition_trim_shift = {dut.u_normalizer_3.trim_shift, dut.u_normalizer_2.trim_shift,
                                         dut.u_normalizer_1.trim_shift, dut.u_normalizer_0.trim_shift};
    wire [127:0] partition_step_limit = {dut.u_normalizer_3.step_limit, dut.u_normalizer_2.step_limit,
                                         dut.u_normalizer_1.step_limit, dut.u_normalizer_0.step_limit};
    wire [127:0] partition_relock_limit = {dut.u_normalizer_3.relock_limit, dut.u_normalizer_2.relock_limit,
                                           dut.u_normalizer_1.relock_limit, dut.u_normalizer_0.relock_limit};
    wire [15:0]  partition_port_enable = {dut.u_normalizer_3.port_enable, dut.u_normalizer_2.port_enable,
                                          dut.u_normalizer_1.port_enable, dut.u_normalizer_0.port_enable};
    wire [511:0] partition_allowance = {dut.u_normalizer_3.allowance, dut.u_normalizer_2.allowance,
                                        dut.u_normalizer_1.allowance, dut.u_normalizer_0.allowance};

    // Register addresses and reset values
    localparam [11:0] ID = 12'h000, CONTROL = 12'h004, STATUS = 12'h008;
    localparam [11:0] KP = 12'h010, KI = 12'h014, LOCAL_STEP_FRAC = 12'h018, LOCAL_STEP_INT = 12'h01C;
    localparam [11:0] TRIM_SHIFT = 12'h020, STEP_LIMIT = 12'h024, RELOCK_LIMIT = 12'h028, PORT_ENABLE = 12'h02C;
    localparam [11:0] STATUS_PORT = 12'h030, IDLE_LIMIT = 12'h034, ALLOWANCE = 12'h040;
    localparam [11:0] ACCEPTED = 12'h100, LATE = 12'h140, ABSENT = 12'h180, MERGED = 12'h1C0;
    localparam [11:0] OUTPUT_DROPPED = 12'h1C4, SYNC_TAKEN = 12'h1C8, SYNC_DROPPED = 12'h1CC;
    localparam [11:0] STATUS_RATE = 12'h1D0, STATUS_OFFSET_LO = 12'h1D4, STATUS_OFFSET_HI = 12'h1D8;
    localparam [11:0] STATUS_ANCHOR_LO = 12'h1DC, STATUS_ANCHOR_HI = 12'h1E0, STATUS_LOCKED = 12'h1E4;
    localparam [31:0] KP_RESET = 32'h4000_0000;

    integer failures = 0;
    integer checks = 0;

    task check;
        input [511:0] name;
        input [63:0]  seen;
        input [63:0]  expected;
        begin
            checks = checks + 1;
            if (seen !== expected) begin
                failures = failures + 1;
                $display("FAIL %0s: seen 0x%0h, expected 0x%0h at %0t", name, seen, expected, $time);
            end
        end
    endtask

    // Follow the configuration words and strobes
    // Seven shared words go to every normalizer, then words 7 to 11 to each
    // normalizer in turn, and cfg_valid follows the last word. Only the first
    // few faults are printed.
    localparam STREAM_LENGTH = 27;
    localparam PRINTED_FAULTS = 10;

    reg [31:0]  sent_word [0:47];
    integer     stream_position = 0;
    integer     stream_errors = 0;
    integer     applied_errors = 0;
    integer     partition_checks = 0;
    integer     apply_countdown = 0;
    reg         apply_with_clear = 1'b0;
    reg         write_before = 1'b0;
    reg         acknowledge_before = 1'b0;
    reg [3:0]   expected_write;
    reg [3:0]   expected_address;
    integer     config_valid_count = 0;
    integer     config_clear_count = 0;
    reg [31:0]  applied_kp = 32'd0;
    reg [15:0]  applied_port_enable = 16'd0;
    reg [31:0]  applied_allowance_5 = 32'd0;
    reg         cleared = 1'b0;
    reg [31:0]  kp_after_clear = 32'd0;
    reg [15:0]  port_enable_after_clear = 16'd0;

    always @(posedge clk_core) begin : config_stream
        integer n;

        // Check each word against its place in the stream
        if (dut.core_reset === 1'b0 && (^dut.cfg_write) === 1'bx) begin
            stream_errors = stream_errors + 1;
            if (stream_errors <= PRINTED_FAULTS) begin
                $display("FAIL cfg_write unknown at %0t", $time);
            end
        end
        if ((|dut.cfg_write) === 1'b1) begin
            if (dut.cfg_write === 4'b1111 && dut.cfg_address === 4'd0) begin
                stream_position = 0;
            end
            if (stream_position < 7) begin
                expected_write = 4'b1111;
                expected_address = stream_position;
            end else begin
                expected_write = 4'b0001 << ((stream_position - 7) / 5);
                expected_address = 7 + (stream_position - 7) % 5;
            end
            if (stream_position >= STREAM_LENGTH || dut.cfg_write !== expected_write
                    || dut.cfg_address !== expected_address || (stream_position != 0 && !write_before)) begin
                stream_errors = stream_errors + 1;
                if (stream_errors <= PRINTED_FAULTS) begin
                    $display("FAIL configuration word %0d: cfg_write %b, address %0d at %0t",
                             stream_position, dut.cfg_write, dut.cfg_address, $time);
                end
            end
            for (n = 0; n < 4; n = n + 1) begin
                if (dut.cfg_write[n] === 1'b1) begin
                    sent_word[12*n + dut.cfg_address] = dut.cfg_data;
                end
            end
            stream_position = stream_position + 1;
        end

        // Compare the normalizers with the words, two edges after cfg_valid
        if (dut.core_reset === 1'b1) begin
            apply_countdown = 0;
        end
        if (apply_countdown > 0) begin
            apply_countdown = apply_countdown - 1;
            if (apply_countdown == 0) begin
                for (n = 0; n < 4; n = n + 1) begin
                    partition_checks = partition_checks + 1;
                    if (partition_kp[32*n +: 32] !== sent_word[12*n]
                            || partition_ki[32*n +: 32] !== sent_word[12*n + 1]
                            || partition_local_step[56*n +: 56] !== {sent_word[12*n + 3][23:0], sent_word[12*n + 2]}
                            || partition_trim_shift[5*n +: 5] !== sent_word[12*n + 4][4:0]
                            || partition_step_limit[32*n +: 32] !== sent_word[12*n + 5]
                            || partition_relock_limit[32*n +: 32] !== sent_word[12*n + 6]
                            || (!apply_with_clear && partition_port_enable[4*n +: 4] !== sent_word[12*n + 7][3:0])
                            || partition_allowance[128*n +: 128] !== {sent_word[12*n + 11], sent_word[12*n + 10],
                                                                      sent_word[12*n + 9], sent_word[12*n + 8]}) begin
                        applied_errors = applied_errors + 1;
                        if (applied_errors <= PRINTED_FAULTS) begin
                            $display("FAIL normalizer %0d does not hold the words sent at %0t", n, $time);
                        end
                    end
                end
            end
        end

        // Take the applied values at the strobe
        if (dut.cfg_valid === 1'b1) begin
            if (stream_position != STREAM_LENGTH || !write_before || dut.cfg_write !== 4'd0) begin
                stream_errors = stream_errors + 1;
                if (stream_errors <= PRINTED_FAULTS) begin
                    $display("FAIL cfg_valid after %0d words at %0t", stream_position, $time);
                end
            end
            stream_position = 0;
            config_valid_count = config_valid_count + 1;
            applied_kp = sent_word[0];
            applied_port_enable = {sent_word[43][3:0], sent_word[31][3:0], sent_word[19][3:0], sent_word[7][3:0]};
            applied_allowance_5 = sent_word[21];
            apply_countdown = (dut.core_reset === 1'b1) ? 0 : 2;
            apply_with_clear = (dut.cfg_clear === 1'b1);
            if (cleared) begin
                kp_after_clear = applied_kp;
                port_enable_after_clear = applied_port_enable;
                cleared = 1'b0;
            end
        end
        if (dut.cfg_clear === 1'b1) begin
            config_clear_count = config_clear_count + 1;
            cleared = 1'b1;
        end

        // Acknowledge only with cfg_valid
        if (dut.config_acknowledge === 1'b1 && !acknowledge_before && dut.cfg_valid !== 1'b1) begin
            stream_errors = stream_errors + 1;
            if (stream_errors <= PRINTED_FAULTS) begin
                $display("FAIL acknowledge without cfg_valid at %0t", $time);
            end
        end
        acknowledge_before = (dut.config_acknowledge === 1'b1);
        write_before = ((|dut.cfg_write) === 1'b1);
    end

    // Count the status strobes
    integer capture_count = 0;

    always @(posedge clk_core) begin
        if (dut.status_capture === 1'b1) begin
            capture_count = capture_count + 1;
        end
    end

    // Measure the snapshot from the end of the write to the counter copy
    // Only snapshots that start with the copy idle and the core out of reset
    // are timed.
    reg     snapshot_timing = 1'b0;
    integer snapshot_delay = 0;
    integer snapshot_delay_longest = 0;

    always @(posedge hclk) begin
        if (dut.snapshot_write === 1'b1 && dut.u_snapshot_copy.idle === 1'b1 && dut.u_snapshot_copy.wanted === 1'b0) begin
            snapshot_timing = 1'b1;
            snapshot_delay = 0;
        end
    end

    always @(posedge clk_core) begin
        if (dut.core_reset !== 1'b0 || rst_core_n !== 1'b1) begin
            snapshot_timing = 1'b0;
        end else if (snapshot_timing) begin
            snapshot_delay = snapshot_delay + 1;
            if (dut.u_snapshot_capture.collecting === 1'b1 && dut.u_snapshot_capture.phase === 3'd1) begin
                snapshot_timing = 1'b0;
                if (snapshot_delay > snapshot_delay_longest) begin
                    snapshot_delay_longest = snapshot_delay;
                end
            end
        end
    end

    // Measure the transfer from the buffer load to cfg_valid
    reg     transfer_timing = 1'b0;
    integer transfer_cycles = 0;
    integer transfer_cycles_longest = 0;

    reg     handshake_timing = 1'b0;
    integer handshake_cycles = 0;
    integer handshake_cycles_longest = 0;

    always @(posedge hclk) begin
        if (hresetn !== 1'b1 || rst_core_n !== 1'b1) begin
            handshake_timing = 1'b0;
        end else if (handshake_timing) begin
            handshake_cycles = handshake_cycles + 1;
            if (dut.u_config_sender.request === 1'b0 && dut.u_config_sender.releasing === 1'b0) begin
                handshake_timing = 1'b0;
                if (handshake_cycles > handshake_cycles_longest) begin
                    handshake_cycles_longest = handshake_cycles;
                end
            end
        end
        if (dut.u_config_sender.start === 1'b1) begin
            transfer_timing = 1'b1;
            transfer_cycles = 0;
            handshake_timing = 1'b1;
            handshake_cycles = 0;
        end
    end

    always @(posedge clk_core) begin
        if (dut.core_reset !== 1'b0 || rst_core_n !== 1'b1 || hresetn !== 1'b1) begin
            transfer_timing = 1'b0;
        end else if (transfer_timing) begin
            transfer_cycles = transfer_cycles + 1;
            if (dut.cfg_valid === 1'b1) begin
                transfer_timing = 1'b0;
                if (transfer_cycles > transfer_cycles_longest) begin
                    transfer_cycles_longest = transfer_cycles;
                end
            end
        end
    end

    // Watch the output
    integer     emitted_count = 0;
    reg [63:0]  emitted_timestamp = 64'd0;

    always @(posedge clk_core) begin
        if (out_valid === 1'b1) begin
            emitted_count = emitted_count + 1;
            emitted_timestamp = out_timestamp;
        end
    end

    // AHB-Lite master
    // Every stimulus changes on a falling edge, so no input moves at an edge that samples it.
    // hready follows hreadyout, as on a bus with this slave alone.
    assign hready = hreadyout;

    task bus_idle;
        begin
            hsel <= 1'b0;
            htrans <= 2'b00;
            hwrite <= 1'b0;
            hsize <= 3'd2;
        end
    endtask

    // Hold the bus until the slave ends the data phase
    task bus_wait_ready;
        begin
            while (hreadyout !== 1'b1) begin
                @(negedge hclk);
            end
        end
    endtask

    task bus_write;
        input [11:0] address;
        input [31:0] data;
        begin
            @(negedge hclk);
            hsel <= 1'b1;
            htrans <= 2'b10;
            hwrite <= 1'b1;
            haddr <= address;
            bus_wait_ready;
            @(negedge hclk);
            bus_idle;
            hwdata <= data;
            bus_wait_ready;
            @(negedge hclk);
        end
    endtask

    task bus_read;
        input  [11:0] address;
        output [31:0] data;
        begin
            @(negedge hclk);
            hsel <= 1'b1;
            htrans <= 2'b10;
            hwrite <= 1'b0;
            haddr <= address;
            bus_wait_ready;
            @(negedge hclk);
            bus_idle;
            bus_wait_ready;
            data = hrdata;
        end
    endtask

    // Put the read's address phase in the write's data phase
    task bus_write_then_read;
        input  [11:0] address;
        input  [31:0] write_data;
        output [31:0] read_data;
        begin
            @(negedge hclk);
            hsel <= 1'b1;
            htrans <= 2'b10;
            hwrite <= 1'b1;
            haddr <= address;
            bus_wait_ready;
            @(negedge hclk);
            hwrite <= 1'b0;
            hwdata <= write_data;
            bus_wait_ready;
            @(negedge hclk);
            bus_idle;
            bus_wait_ready;
            read_data = hrdata;
        end
    endtask

    task bus_write_burst;
        input [11:0] address;
        input [31:0] first_data;
        input integer length;
        integer j;
        begin
            @(negedge hclk);
            hsel <= 1'b1;
            htrans <= 2'b10;
            hwrite <= 1'b1;
            haddr <= address;
            for (j = 0; j < length; j = j + 1) begin
                bus_wait_ready;
                @(negedge hclk);
                htrans <= (j == length - 1) ? 2'b00 : 2'b11;
                hsel <= (j != length - 1);
                hwdata <= first_data + j;
            end
            bus_wait_ready;
            @(negedge hclk);
            bus_idle;
        end
    endtask

    // Check the slave's outputs at the edge that ends each hclk cycle
    // Checking starts at the first edge in reset, and an edge in reset may clear hrdata.
    reg          monitor_armed = 1'b0;
    reg          read_first_cycle = 1'b0;
    reg          read_second_cycle = 1'b0;
    reg   [11:0] read_address = 12'd0;
    reg   [31:0] hrdata_before = 32'd0;
    reg          hrdata_may_change = 1'b0;
    integer      bus_errors = 0;

    task bus_fault;
        input [1023:0] text;
        begin
            bus_errors = bus_errors + 1;
            if (bus_errors <= PRINTED_FAULTS) begin
                $display("FAIL %0s (last read 0x%03h) at %0t", text, read_address, $time);
            end
        end
    endtask

    always @(posedge hclk) begin
        if (monitor_armed) begin

            // Check the response signals
            if (hresp !== 1'b0) begin
                bus_fault("hresp is not 0: the slave must always answer OKAY");
            end
            if (hreadyout !== 1'b0 && hreadyout !== 1'b1) begin
                bus_fault("hreadyout is unknown");
            end else if (hresetn !== 1'b1) begin
                if (hreadyout !== 1'b1) begin
                    bus_fault("hreadyout is 0 while hresetn is asserted");
                end
            end else if (read_first_cycle) begin
                if (hreadyout !== 1'b0) begin
                    bus_fault("read has no wait state: hreadyout is 1 in the first cycle of its data phase");
                end
            end else if (read_second_cycle) begin
                if (hreadyout !== 1'b1) begin
                    bus_fault("hreadyout is 0 in the second cycle of a read's data phase, which must last two cycles");
                end
            end else if (hreadyout !== 1'b1) begin
                bus_fault("hreadyout is 0 in a cycle that is not the first data-phase cycle of a read");
            end

            // Check that hrdata moved only at the end of a wait state
            if (hrdata !== hrdata_before && !hrdata_may_change) begin
                bus_fault("hrdata changed at an edge that does not end a read's wait state");
            end
        end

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

    task expect_read;
        input [511:0] name;
        input [11:0]  address;
        input [31:0]  expected;
        reg   [31:0]  data;
        begin
            bus_read(address, data);
            check(name, data, expected);
        end
    endtask

    // Wait until the core holds the current configuration
    task wait_core_ready;
        reg [31:0] status;
        integer    tries;
        begin
            status = 32'd0;
            tries = 0;
            while (status[3:0] !== 4'b1000 && tries < 200) begin
                bus_read(STATUS, status);
                tries = tries + 1;
            end
            check("core ready", status[3:0], 4'b1000);
        end
    endtask

    task wait_snapshot;
        reg [31:0] status;
        integer    tries;
        begin
            status = 32'd4;
            tries = 0;
            while (status[2] !== 1'b0 && tries < 200) begin
                bus_read(STATUS, status);
                tries = tries + 1;
            end
            check("snapshot done", status[2], 1'b0);
        end
    endtask

    task take_snapshot;
        begin
            bus_write(CONTROL, 32'd1);
            wait_snapshot;
        end
    endtask

    // Resets at their minimum lengths
    task core_reset_pulse;
        begin
            @(negedge clk_core);
            rst_core_n = 1'b0;
            repeat (24) @(negedge clk_core);
            rst_core_n = 1'b1;
        end
    endtask

    task bus_reset_pulse;
        begin
            @(posedge hclk);
            hresetn <= 1'b0;
            repeat (4) @(posedge hclk);
            hresetn <= 1'b1;
        end
    endtask

    // Present one record from the merge
    task merge_record;
        input [63:0] timestamp;
        input [3:0]  port;
        begin
            @(negedge clk_core);
            merged_valid <= 1'b1;
            merged_timestamp <= timestamp;
            merged_port <= port;
            merged_descriptor <= {16'hbeef, timestamp[31:0]};
            @(negedge clk_core);
            merged_valid <= 1'b0;
        end
    endtask

    task idle_core;
        input integer cycles;
        begin
            repeat (cycles) @(negedge clk_core);
        end
    endtask

    // Tests
    reg [31:0] data;
    reg [31:0] value;
    integer    i;
    integer    offset;
    integer    count_before;
    integer    clear_before;
    integer    emitted_before;
    reg        sample_seen;

    always @(posedge clk_core) begin
        if (dut.normalizer_sync_valid !== 4'd0) begin
            sample_seen = 1'b1;
        end
    end

    // Live state that follows ACCEPTED[3], so every word shows its cycle
    reg        follow_accepted = 1'b0;
    reg [31:0] accepted_running = 32'd0;

    always @(posedge clk_core) begin
        if (follow_accepted) begin
            if (event_accepted[3] === 1'b1) begin
                accepted_running = accepted_running + 32'd1;
            end
            status_rate[95:64] <= accepted_running;
            status_offset[191:128] <= {~accepted_running, accepted_running};
            status_anchor[191:128] <= {accepted_running + 32'd7, accepted_running ^ 32'h5a5a_5a5a};
            status_locked[2] <= accepted_running[0];
        end
    end

    initial begin
        sample_seen = 1'b0;

        // Start from both resets
        $display("reset both domains");
        repeat (30) @(negedge clk_core);
        @(negedge hclk);
        hresetn <= 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;

        // Send a sync sample before any configuration
        wait (dut.core_reset === 1'b0);
        sample_seen = 1'b0;
        @(negedge clk_core);
        sync_valid <= 1'b1;
        sync_port <= 4'd5;
        @(negedge clk_core);
        sync_valid <= 1'b0;

        $display("registers after reset");
        wait_core_ready;
        check("no sample before configuration", sample_seen, 1'b0);
        check("reset configuration sent", config_valid_count, 1);
        check("applied KP", applied_kp, KP_RESET);
        check("local step held", partition_local_step == {4{24'd69905, 32'h1111_1111}}, 1'b1);
        check("trim shift held", partition_trim_shift, {4{5'd20}});
        check("idle limit", dut.idle_limit, 32'h4000_0000);
        check("hresp", hresp, 1'b0);
        expect_read("ID", ID, 32'h4147_0100);
        expect_read("KP", KP, KP_RESET);
        expect_read("KI", KI, 32'h100);
        expect_read("LOCAL_STEP_FRAC", LOCAL_STEP_FRAC, 32'h1111_1111);
        expect_read("LOCAL_STEP_INT", LOCAL_STEP_INT, 32'd69905);
        expect_read("TRIM_SHIFT", TRIM_SHIFT, 32'd20);
        expect_read("STEP_LIMIT", STEP_LIMIT, 32'h0010_0000);
        expect_read("RELOCK_LIMIT", RELOCK_LIMIT, 32'h0400_0000);
        expect_read("PORT_ENABLE", PORT_ENABLE, 32'd0);
        expect_read("STATUS_PORT", STATUS_PORT, 32'd0);
        expect_read("IDLE_LIMIT", IDLE_LIMIT, 32'h4000_0000);
        expect_read("ALLOWANCE[15]", ALLOWANCE + 12'h03C, 32'h0100_0000);
        expect_read("CONTROL", CONTROL, 32'd0);
        expect_read("ACCEPTED[0] before snapshot", ACCEPTED, 32'd0);

        $display("register writes");
        bus_write(TRIM_SHIFT, 32'hffff_ffff);
        expect_read("TRIM_SHIFT width", TRIM_SHIFT, 32'h1f);
        bus_write(LOCAL_STEP_INT, 32'hffff_ffff);
        expect_read("LOCAL_STEP_INT width", LOCAL_STEP_INT, 32'h00ff_ffff);
        bus_write(LOCAL_STEP_INT, 32'd69905);
        bus_write(ID, 32'h1234_5678);
        expect_read("ID is read-only", ID, 32'h4147_0100);
        bus_write(ACCEPTED, 32'h1234_5678);
        expect_read("ACCEPTED is read-only", ACCEPTED, 32'd0);
        hsize <= 3'd1;
        bus_write(KI, 32'h5555_5555);
        expect_read("half-word write ignored", KI, 32'h100);
        hsize <= 3'd0;
        bus_read(KI, data);
        check("byte read returns the word", data, 32'h100);
        hsize <= 3'd2;

        $display("unmapped addresses");
        bus_write(12'h03C, 32'hffff_ffff);
        expect_read("0x03C", 12'h03C, 32'd0);
        expect_read("0x00C", 12'h00C, 32'd0);
        expect_read("0x080", 12'h080, 32'd0);
        expect_read("0x1E8", 12'h1E8, 32'd0);
        bus_write(12'h200, 32'hffff_ffff);
        expect_read("0x200", 12'h200, 32'd0);
        expect_read("0xFFC", 12'hFFC, 32'd0);

        $display("back-to-back write then read");
        bus_write_then_read(RELOCK_LIMIT, 32'h0123_4567, data);
        check("RELOCK_LIMIT bypass", data, 32'h0123_4567);
        bus_write_then_read(ALLOWANCE + 12'h014, 32'h0000_5000, data);
        check("ALLOWANCE[5] bypass", data, 32'h0000_5000);
        bus_write_then_read(PORT_ENABLE, 32'hffff_a5a5, data);
        check("PORT_ENABLE bypass", data, 32'h0000_a5a5);
        bus_write_then_read(ID, 32'hffff_ffff, data);
        check("ID bypass", data, 32'h4147_0100);
        bus_write_then_read(KI, 32'h0000_0200, data);
        check("KI bypass", data, 32'h200);

        $display("configuration transfer");
        bus_write_then_read(KP, 32'h2000_0000, data);
        bus_read(STATUS, data);
        check("pending or busy after write", data[1:0] != 2'b00, 1'b1);
        check("core not ready after write", data[3], 1'b0);
        for (i = 0; i < 12; i = i + 1) begin
            bus_write(KP, 32'h1000_0000 + i);
        end
        wait_core_ready;
        check("last KP applied", applied_kp, 32'h1000_000B);
        check("port enable applied", applied_port_enable, 16'ha5a5);
        check("allowance[5] applied", applied_allowance_5, 32'h0000_5000);
        check("port enable held", partition_port_enable, 16'ha5a5);
        check("relock limit held", partition_relock_limit == {4{32'h0123_4567}}, 1'b1);
        check("allowance[5] held", partition_allowance[191:160], 32'h0000_5000);
        check("KP held", partition_kp == {4{32'h1000_000B}}, 1'b1);
        check("KI held", partition_ki == {4{32'h0000_0200}}, 1'b1);
        for (i = 1; i < 40; i = i + 3) begin
            bus_write_burst(KP, 32'h3000_0000 + 32'h100 * i, i);
            wait_core_ready;
            check("last of a burst applied", applied_kp, 32'h3000_0000 + 32'h101 * i - 1);
        end

        $display("words of each normalizer");
        for (i = 0; i < 16; i = i + 1) begin
            if (i != 5) begin
                bus_write(ALLOWANCE + 4 * i, 32'h0200_0000 + 32'h0001_0101 * i);
            end
        end
        bus_write(PORT_ENABLE, 32'h0000_c639);
        bus_write(STEP_LIMIT, 32'h0003_0000);
        wait_core_ready;
        for (i = 0; i < 16; i = i + 1) begin
            check("allowance held at its own port", partition_allowance[32*i +: 32],
                  (i == 5) ? 32'h0000_5000 : 32'h0200_0000 + 32'h0001_0101 * i);
        end
        check("enables held at their own ports", partition_port_enable, 16'hc639);
        check("enables sent", applied_port_enable, 16'hc639);
        check("step limit held", partition_step_limit == {4{32'h0003_0000}}, 1'b1);

        $display("sync distribution");
        sample_seen = 1'b0;
        @(negedge clk_core);
        sync_valid <= 1'b1;
        sync_port <= 4'b1110;
        sync_local_time <= 64'h1111;
        sync_master_time <= 64'h2222;
        @(negedge clk_core);
        sync_valid <= 1'b0;
        check("sample stage 1 only", dut.normalizer_sync_valid, 4'b0000);
        @(negedge clk_core);
        check("sample to normalizer 3", dut.normalizer_sync_valid, 4'b1000);
        check("sample local port", dut.normalizer_sync_port, 2'd2);
        check("sample local time", dut.normalizer_local_time, 64'h1111);
        check("sample master time", dut.normalizer_master_time, 64'h2222);
        @(negedge clk_core);
        check("sample one cycle", dut.normalizer_sync_valid, 4'b0000);

        $display("snapshot");
        bus_write(STATUS_PORT, 32'b1001);
        wait_core_ready;
        check("status_port to normalizers", dut.status_port, 4'b1001);
        status_rate[95:64] <= 32'hfedc_ba98;
        status_offset[191:128] <= 64'h0123_4567_89ab_cdef;
        status_anchor[191:128] <= 64'h0011_2233_4455_6677;
        status_locked <= 4'b0100;
        status_rate[31:0] <= 32'h1;
        status_offset[127:64] <= 64'h0bad_0bad_0bad_0bad;
        status_anchor[255:192] <= 64'h0bad_1bad_2bad_3bad;
        for (i = 0; i < 5; i = i + 1) begin
            @(negedge clk_core);
            event_accepted <= 16'h0008;
            event_late <= (i < 2) ? 16'h0080 : 16'h0000;
            event_absent <= (i < 1) ? 16'h8000 : 16'h0000;
            event_sync_taken <= (i < 1) ? 4'b1111 : 4'b0000;
            event_sync_dropped <= (i < 1) ? 4'b0010 : 4'b0000;
        end
        @(negedge clk_core);
        event_accepted <= 16'd0;
        event_late <= 16'd0;
        event_absent <= 16'd0;
        event_sync_taken <= 4'd0;
        event_sync_dropped <= 4'd0;
        idle_core(4);
        count_before = capture_count;
        bus_write_then_read(CONTROL, 32'd1, data);
        check("control reads 0", data, 32'd0);
        bus_read(STATUS, data);
        check("snapshot busy after write", data[2], 1'b1);
        wait_snapshot;
        expect_read("ACCEPTED[3]", ACCEPTED + 12'h00C, 32'd5);
        expect_read("ACCEPTED[2]", ACCEPTED + 12'h008, 32'd0);
        expect_read("LATE[7]", LATE + 12'h01C, 32'd2);
        expect_read("ABSENT[15]", ABSENT + 12'h03C, 32'd1);
        expect_read("SYNC_TAKEN", SYNC_TAKEN, 32'd4);
        expect_read("SYNC_DROPPED", SYNC_DROPPED, 32'd1);
        expect_read("STATUS_RATE", STATUS_RATE, 32'hfedc_ba98);
        expect_read("STATUS_OFFSET_LO", STATUS_OFFSET_LO, 32'h89ab_cdef);
        expect_read("STATUS_OFFSET_HI", STATUS_OFFSET_HI, 32'h0123_4567);
        expect_read("STATUS_ANCHOR_LO", STATUS_ANCHOR_LO, 32'h4455_6677);
        expect_read("STATUS_ANCHOR_HI", STATUS_ANCHOR_HI, 32'h0011_2233);
        expect_read("STATUS_LOCKED", STATUS_LOCKED, 32'd1);
        check("one status strobe per snapshot", capture_count - count_before, 1);

        // Counters hold until the next snapshot
        @(negedge clk_core);
        event_accepted <= 16'h0008;
        @(negedge clk_core);
        event_accepted <= 16'd0;
        idle_core(4);
        expect_read("ACCEPTED[3] held", ACCEPTED + 12'h00C, 32'd5);
        take_snapshot;
        expect_read("ACCEPTED[3] updated", ACCEPTED + 12'h00C, 32'd6);

        // Ignore a snapshot request while one is busy
        bus_write(CONTROL, 32'd1);
        wait (dut.snapshot_acknowledge === 1'b1);
        @(negedge clk_core);
        event_accepted <= 16'h0008;
        @(negedge clk_core);
        event_accepted <= 16'd0;
        bus_write(CONTROL, 32'd1);
        wait_snapshot;
        repeat (20) @(negedge hclk);
        bus_read(STATUS, data);
        check("second request ignored", data[2], 1'b0);
        expect_read("ACCEPTED[3] from the first request", ACCEPTED + 12'h00C, 32'd6);
        take_snapshot;
        expect_read("ACCEPTED[3] after the next snapshot", ACCEPTED + 12'h00C, 32'd7);

        // Let normalizer 2's live state change with every accepted record
        $display("counters and status from one cycle");
        accepted_running = 32'd7;
        follow_accepted = 1'b1;
        @(negedge clk_core);
        event_accepted <= 16'h0008;
        idle_core(20);
        take_snapshot;
        @(negedge clk_core);
        event_accepted <= 16'd0;
        idle_core(2);
        follow_accepted = 1'b0;
        bus_read(STATUS_RATE, value);
        check("records counted during the snapshot", value > 32'd27, 1'b1);

        // Expect the counter one record behind, because each event is registered before it is counted.
        expect_read("ACCEPTED[3] from the hold cycle", ACCEPTED + 12'h00C, value - 32'd1);
        expect_read("STATUS_OFFSET_LO from the hold cycle", STATUS_OFFSET_LO, value);
        expect_read("STATUS_OFFSET_HI from the hold cycle", STATUS_OFFSET_HI, ~value);
        expect_read("STATUS_ANCHOR_LO from the hold cycle", STATUS_ANCHOR_LO, value ^ 32'h5a5a_5a5a);
        expect_read("STATUS_ANCHOR_HI from the hold cycle", STATUS_ANCHOR_HI, value + 32'd7);
        expect_read("STATUS_LOCKED from the hold cycle", STATUS_LOCKED, {31'd0, value[0]});

        $display("output order check");
        emitted_before = emitted_count;
        merge_record(64'd1000, 4'd1);
        merge_record(64'd2000, 4'd2);
        merge_record(64'd2000, 4'd3);
        merge_record(64'd1500, 4'd4);
        idle_core(3);
        check("records emitted", emitted_count - emitted_before, 3);
        check("out_timestamp holds", out_timestamp, 64'd2000);
        check("out_port holds", out_port, 4'd3);
        check("out_descriptor holds", out_descriptor, {16'hbeef, 32'd2000});
        merge_record(64'hffff_ffff_ffff_0000, 4'd5);
        idle_core(3);
        check("modular compare drops", emitted_count - emitted_before, 3);
        merge_record(64'd2001, 4'd6);
        idle_core(3);
        check("later record emitted", out_timestamp, 64'd2001);
        take_snapshot;
        expect_read("MERGED", MERGED, emitted_count);
        expect_read("OUTPUT_DROPPED", OUTPUT_DROPPED, 32'd2);

        $display("idle timeout");
        bus_write(IDLE_LIMIT, 32'd8);
        wait_core_ready;
        check("idle limit applied", dut.idle_limit, 32'd8);
        merge_record(64'd10000, 4'd0);
        idle_core(6);
        emitted_before = emitted_count;
        merge_record(64'd9000, 4'd0);
        idle_core(2);
        check("7 idle cycles keep the check", emitted_count, emitted_before);
        idle_core(6);
        merge_record(64'd9000, 4'd0);
        idle_core(2);
        check("8 idle cycles clear the check", emitted_count, emitted_before + 1);
        check("unchecked record", emitted_timestamp, 64'd9000);
        merge_record(64'd8999, 4'd0);
        idle_core(2);
        check("check restarts", emitted_count, emitted_before + 1);
        bus_write(IDLE_LIMIT, 32'd0);
        wait_core_ready;
        merge_record(64'd5000, 4'd0);
        merge_record(64'd4000, 4'd0);
        merge_record(64'd3000, 4'd0);
        idle_core(3);
        check("IDLE_LIMIT 0 passes every record", emitted_count, emitted_before + 4);
        check("last record", emitted_timestamp, 64'd3000);

        $display("core reset alone");
        bus_write(PORT_ENABLE, 32'h0000_ffff);
        wait_core_ready;
        core_reset_pulse;
        wait (dut.core_reset === 1'b0);
        count_before = config_valid_count;
        wait_core_ready;
        check("one resend after core reset", config_valid_count - count_before, 1);
        check("port enable resent", applied_port_enable, 16'hffff);
        take_snapshot;
        expect_read("counters cleared by core reset", ACCEPTED + 12'h00C, 32'd0);
        expect_read("MERGED cleared by core reset", MERGED, 32'd0);
        check("output cleared by core reset", out_timestamp, 64'd0);

        $display("snapshot while the core is in reset");
        @(negedge clk_core);
        event_accepted <= 16'h0008;
        @(negedge clk_core);
        event_accepted <= 16'd0;
        take_snapshot;
        expect_read("ACCEPTED[3] before the core reset", ACCEPTED + 12'h00C, 32'd1);
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (40) @(negedge hclk);
        bus_write(CONTROL, 32'd1);
        wait_snapshot;
        check("snapshot ends in core reset", rst_core_n, 1'b0);
        expect_read("zeros from a core in reset", ACCEPTED + 12'h00C, 32'd0);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        wait_core_ready;

        $display("bus reset alone");
        clear_before = config_clear_count;
        count_before = config_valid_count;
        bus_reset_pulse;
        bus_write(KI, 32'h0000_0300);
        expect_read("write in first cycle after bus reset", KI, 32'h300);
        expect_read("KP back to reset", KP, KP_RESET);
        expect_read("snapshot copies cleared", SYNC_TAKEN, 32'd0);
        wait_core_ready;
        check("one clear after bus reset", config_clear_count - clear_before, 1);
        check("reset configuration applied", applied_kp, KP_RESET);
        check("ports disabled", applied_port_enable, 16'd0);
        check("idle limit back to reset", dut.idle_limit, 32'h4000_0000);

        $display("core reset in each cycle of a transfer");
        for (offset = 0; offset < 60; offset = offset + 1) begin
            value = 32'h0700_0000 + offset;
            bus_write(KP, value);
            repeat (offset) @(negedge clk_core);
            core_reset_pulse;
            wait (dut.core_reset === 1'b0);
            count_before = config_valid_count;
            wait_core_ready;
            check("one transfer after core reset", config_valid_count - count_before, 1);
            check("latest KP after core reset", applied_kp, value);
        end

        $display("bus reset in each cycle of a transfer");
        for (offset = 0; offset < 60; offset = offset + 1) begin
            bus_write(KP, 32'h0900_0000 + offset);
            bus_write(PORT_ENABLE, 32'h0000_00ff);
            repeat (offset) @(negedge clk_core);
            clear_before = config_clear_count;
            bus_reset_pulse;
            count_before = config_valid_count;
            wait_core_ready;
            check("one clear per bus reset", config_clear_count - clear_before, 1);
            check("first KP after the clear", kp_after_clear, KP_RESET);
            check("first enables after the clear", port_enable_after_clear, 16'd0);
            check("reset KP after bus reset", applied_kp, KP_RESET);
            check("ports off after bus reset", applied_port_enable, 16'd0);
        end

        $display("both resets in each cycle of a transfer");
        for (offset = 0; offset < 60; offset = offset + 4) begin
            bus_write(KP, 32'h0b00_0000 + offset);
            repeat (offset) @(negedge clk_core);
            fork
                core_reset_pulse;
                bus_reset_pulse;
            join
            wait_core_ready;
            check("reset KP after both resets", applied_kp, KP_RESET);
        end

        $display("resets during a snapshot");
        for (offset = 0; offset < 39; offset = offset + 3) begin
            @(negedge clk_core);
            event_late <= 16'h0001;
            @(negedge clk_core);
            event_late <= 16'h0000;
            bus_write(CONTROL, 32'd1);
            repeat (offset) @(negedge clk_core);
            if (offset % 2 == 0) begin
                core_reset_pulse;
            end else begin
                bus_reset_pulse;
            end
            wait_snapshot;
            wait_core_ready;
            take_snapshot;
            if (offset % 2 == 0) begin
                expect_read("LATE[0] after core reset", LATE, 32'd0);
            end else begin
                bus_read(LATE, data);
                check("LATE[0] counts on after bus reset", data != 32'd0, 1'b1);
            end
        end

        check("bus responses follow the wait-state rule", bus_errors, 0);
        check("configuration words in stream order", stream_errors, 0);
        check("normalizers hold the words sent", applied_errors, 0);
        check("normalizer configuration compared", partition_checks > 100, 1'b1);
        $display("longest transfer from buffer load to cfg_valid: %0d clk_core cycles", transfer_cycles_longest);
        $display("longest handshake from buffer load to its end: %0d hclk cycles", handshake_cycles_longest);
        $display("longest snapshot from the write to the counter copy: %0d clk_core cycles", snapshot_delay_longest);
        check("snapshot within 8 clk_core cycles of the write", snapshot_delay_longest <= 8, 1'b1);
        $display("%0d checks, %0d failures", checks, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule

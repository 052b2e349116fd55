// Skew FIFO of one port

module normalizer_skew_fifo (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire [111:0] write_record,
    input  wire         mark_stale,
    output wire [7:0]   free_entries,
    output wire         holds_records,
    output wire         head_valid,
    output wire [111:0] head_record,
    output wire         head_stale,
    input  wire         head_pop
);

    localparam [7:0] CAPACITY = 8'd130;

    reg  [7:0]   write_pointer;
    reg  [7:0]   read_pointer;
    reg          read_in_flight;
    reg          slot0_valid;
    reg          slot1_valid;
    reg  [111:0] slot0_record;
    reg  [111:0] slot1_record;
    reg  [7:0]   free_count;
    reg  [7:0]   free_count_next;
    reg          holding;
    wire [63:0]  low_read_data;
    wire [63:0]  high_read_data;
    wire [111:0] read_record;
    wire         slot0_clk;
    wire         slot1_clk;

    // Decide bypass, SRAM write and SRAM read
    // The stage counts a read in flight as held, so a read is issued only
    // when its word will find a free slot on arrival.
    wire sram_unread = write_pointer != read_pointer;
    wire stage_full = slot1_valid | (slot0_valid & read_in_flight);
    wire stage_room = !stage_full | head_pop;
    wire read_enable = sram_unread & stage_room;
    wire bypass = write_valid & !sram_unread & stage_room;
    wire sram_write = write_valid & !bypass;

    // Count stage entries left after the pop
    wire keep_two = slot1_valid & !head_pop;
    wire keep_none = !slot0_valid | (head_pop & !slot1_valid);
    wire keep_one = !keep_two & !keep_none;

    // Take the word read last cycle ahead of the bypass record
    wire         first_valid = read_in_flight | bypass;
    wire         second_valid = read_in_flight & bypass;
    wire [111:0] first_record = read_in_flight ? read_record : write_record;

    wire         slot0_load = (head_pop & slot1_valid) | (keep_none & first_valid);
    wire [111:0] slot0_input = slot1_valid ? slot1_record : first_record;
    wire         slot1_load = (keep_one & first_valid) | (keep_none & second_valid);
    wire [111:0] slot1_input = (keep_one & read_in_flight) ? read_record : write_record;

    // Store records in two macros side by side
    sram_128x64 u_sram_low (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_pointer[6:0]),
        .read_data     (low_read_data),
        .write_enable  (sram_write),
        .write_address (write_pointer[6:0]),
        .write_data    (write_record[63:0])
    );

    sram_128x64 u_sram_high (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_pointer[6:0]),
        .read_data     (high_read_data),
        .write_enable  (sram_write),
        .write_address (write_pointer[6:0]),
        .write_data    ({16'd0, write_record[111:64]})
    );

    assign read_record = {high_read_data[47:0], low_read_data};

    // Advance the SRAM pointers
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            read_in_flight <= 1'b0;
        end else begin
            if (sram_write) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (read_enable) begin
                read_pointer <= read_pointer + 8'd1;
            end
            read_in_flight <= read_enable;
        end
    end

    // Track the output stage
    always @(posedge clk) begin
        if (rst) begin
            slot0_valid <= 1'b0;
            slot1_valid <= 1'b0;
        end else begin
            slot0_valid <= !keep_none | first_valid;
            slot1_valid <= keep_two | slot1_load;
        end
    end

    // Gate the slot data registers
    clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (slot0_load),
        .test_enable (scan_en),
        .gated_clk   (slot0_clk)
    );

    clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (slot1_load),
        .test_enable (scan_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0_record <= slot0_input;
    end

    always @(posedge slot1_clk) begin
        slot1_record <= slot1_input;
    end

    // Count free entries
    always @(*) begin
        case ({write_valid, head_pop})
            2'b10: free_count_next = free_count - 8'd1;
            2'b01: free_count_next = free_count + 8'd1;
            default: free_count_next = free_count;
        endcase
    end

    // Count the records written before the mark
    // Stale records are the oldest, so they leave first and the count falls
    // with each pop until the head is a record written after the mark.
    reg [7:0] stale_count;
    reg [7:0] stale_count_next;

    always @(*) begin
        if (mark_stale) begin
            stale_count_next = CAPACITY - free_count_next;
        end else if (head_pop && stale_count != 8'd0) begin
            stale_count_next = stale_count - 8'd1;
        end else begin
            stale_count_next = stale_count;
        end
    end

    // Flag a record that will be kept
    // Stale records leave with a discard, so only the others hold the leaf key.
    always @(posedge clk) begin
        if (rst) begin
            free_count <= CAPACITY;
            stale_count <= 8'd0;
            holding <= 1'b0;
        end else begin
            free_count <= free_count_next;
            stale_count <= stale_count_next;
            holding <= (CAPACITY - free_count_next) != stale_count_next;
        end
    end

    // Check the writer's flow control
    // A write with no free entry would also land on the SRAM word being read.
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(write_valid && free_count == 8'd0));
        end
    end

    assign free_entries = free_count;
    assign holds_records = holding;
    assign head_valid = slot0_valid;
    assign head_record = slot0_record;
    assign head_stale = stale_count != 8'd0;

endmodule

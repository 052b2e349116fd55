// Event counters

module aggregator_event_counters (
    input  wire          clk_core,
    input  wire          core_reset,

    input  wire [15:0]   event_accepted,
    input  wire [15:0]   event_late,
    input  wire [15:0]   event_absent,
    input  wire [3:0]    event_sync_taken,
    input  wire [3:0]    event_sync_dropped,
    input  wire          record_merged,
    input  wire          record_dropped,

    output wire [1663:0] counters
);

    // Register the events beside the counters
    // The event lines cross up to 500 um of the middle channel from the
    // normalizers' pins, so each is taken into a register before it reaches
    // its counter's increment.
    reg [49:0] single_events;

    always @(posedge clk_core) begin
        if (core_reset) begin
            single_events <= 50'd0;
        end else begin
            single_events <= {record_dropped, record_merged, event_absent, event_late, event_accepted};
        end
    end

    // Record counters in register order
    genvar i;
    generate
        for (i = 0; i < 50; i = i + 1) begin : g_single
            reg [31:0] count;

            always @(posedge clk_core) begin
                if (core_reset) begin
                    count <= 32'd0;
                end else if (single_events[i]) begin
                    count <= count + 32'd1;
                end
            end

            assign counters[32*i +: 32] = count;
        end
    endgenerate

    // Sum the sync events of the four normalizers
    reg [2:0] sync_taken_sum;
    reg [2:0] sync_dropped_sum;

    always @(posedge clk_core) begin
        if (core_reset) begin
            sync_taken_sum <= 3'd0;
            sync_dropped_sum <= 3'd0;
        end else begin
            sync_taken_sum <= {2'd0, event_sync_taken[0]} + {2'd0, event_sync_taken[1]} + {2'd0, event_sync_taken[2]} + {2'd0, event_sync_taken[3]};
            sync_dropped_sum <= {2'd0, event_sync_dropped[0]} + {2'd0, event_sync_dropped[1]} + {2'd0, event_sync_dropped[2]} + {2'd0, event_sync_dropped[3]};
        end
    end

    // Sync counters
    reg [31:0] sync_taken_count;
    reg [31:0] sync_dropped_count;

    always @(posedge clk_core) begin
        if (core_reset) begin
            sync_taken_count <= 32'd0;
            sync_dropped_count <= 32'd0;
        end else begin
            sync_taken_count <= sync_taken_count + {29'd0, sync_taken_sum};
            sync_dropped_count <= sync_dropped_count + {29'd0, sync_dropped_sum};
        end
    end

    assign counters[1631:1600] = sync_taken_count;
    assign counters[1663:1632] = sync_dropped_count;

endmodule

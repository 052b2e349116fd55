// Configuration receiver

module aggregator_config_receiver #(
    parameter                      PARTITION_WIDTH = 717,
    parameter                      LOCAL_WIDTH = 36,
    parameter [LOCAL_WIDTH-1:0]    LOCAL_RESET = {LOCAL_WIDTH{1'b0}}
) (
    input  wire                                 clk_core,
    input  wire                                 core_reset,
    input  wire                                 scan_en,

    input  wire                                 request,
    input  wire                                 bus_reset_flag,
    input  wire [LOCAL_WIDTH+PARTITION_WIDTH-1:0] send_buffer,

    output reg                                  acknowledge,
    output reg  [LOCAL_WIDTH-1:0]               local_config,
    output reg  [3:0]                           config_write,
    output reg  [3:0]                           config_address,
    output reg  [31:0]                          config_data,
    output reg                                  config_valid,
    output reg                                  config_clear,
    output reg                                  configured,
    output wire                                 samples_enabled
);

    // Crossings from the bus domain
    // The bus reset resets to 1, so no transfer is taken until the bus domain
    // has been seen out of reset.
    wire request_sync;
    wire bus_in_reset;

    sync_2ff #(.WIDTH(1), .RESET_VALUE(0)) u_request_sync (
        .clk      (clk_core),
        .rst      (core_reset),
        .async_in (request),
        .sync_out (request_sync)
    );

    sync_2ff #(.WIDTH(1), .RESET_VALUE(1)) u_bus_reset_sync (
        .clk      (clk_core),
        .rst      (core_reset),
        .async_in (bus_reset_flag),
        .sync_out (bus_in_reset)
    );

    // Take the buffer once per request
    // The acknowledge waits until every word has gone out and the
    // normalizers have been told to apply them, so the bus domain sees the
    // transfer end only once the configuration is in use.
    reg  streaming;
    reg  stream_done;
    wire take = request_sync & ~acknowledge & ~streaming & ~stream_done & ~bus_in_reset;

    reg bus_reset_seen;

    always @(posedge clk_core) begin
        if (core_reset) begin
            acknowledge <= 1'b0;
            config_valid <= 1'b0;
            config_clear <= 1'b0;
            configured <= 1'b0;
            bus_reset_seen <= 1'b1;
        end else begin
            acknowledge <= request_sync & (acknowledge | stream_done);
            config_valid <= stream_done;
            config_clear <= bus_in_reset & ~bus_reset_seen;
            configured <= ~bus_in_reset & (configured | stream_done);
            bus_reset_seen <= bus_in_reset;
        end
    end

    // Stop samples in the cycle that the bus reset is seen, so none reaches a
    // normalizer after its configuration is cleared.
    assign samples_enabled = configured & ~bus_in_reset;

    // Hold register
    wire hold_clock;

    clock_gate u_hold_gate (
        .clk         (clk_core),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (hold_clock)
    );

    reg [PARTITION_WIDTH-1:0] partition_config;

    always @(posedge hold_clock) begin
        partition_config <= send_buffer[PARTITION_WIDTH-1:0];
    end

    // Word sequence
    // The shared words go to all four normalizers at once, then each
    // normalizer gets its port enables and allowances in turn.
    localparam [3:0] WORD_PORT_ENABLE = 4'd7;
    localparam [3:0] WORD_LAST = 4'd11;

    reg [3:0] word;
    reg [1:0] target;

    wire last_word = (word == WORD_LAST) & (target == 2'd3);

    always @(posedge clk_core) begin
        if (core_reset) begin
            streaming <= 1'b0;
            stream_done <= 1'b0;
            word <= 4'd0;
            target <= 2'd0;
        end else begin
            stream_done <= streaming & last_word & ~bus_in_reset;
            if (take) begin
                streaming <= 1'b1;
                word <= 4'd0;
                target <= 2'd0;
            end else if (streaming & (bus_in_reset | last_word)) begin
                streaming <= 1'b0;
            end else if (streaming & (word == WORD_LAST)) begin
                word <= WORD_PORT_ENABLE;
                target <= target + 2'd1;
            end else if (streaming) begin
                word <= word + 4'd1;
            end
        end
    end

    // Select each word from the held configuration
    wire [31:0]  held_kp           = partition_config[31:0];
    wire [31:0]  held_ki           = partition_config[63:32];
    wire [55:0]  held_local_step   = partition_config[119:64];
    wire [4:0]   held_trim_shift   = partition_config[124:120];
    wire [31:0]  held_step_limit   = partition_config[156:125];
    wire [31:0]  held_relock_limit = partition_config[188:157];
    wire [15:0]  held_port_enable  = partition_config[204:189];
    wire [511:0] held_allowance    = partition_config[716:205];

    reg [31:0] word_data;

    always @(*) begin
        case (word)
            4'd0:    word_data = held_kp;
            4'd1:    word_data = held_ki;
            4'd2:    word_data = held_local_step[31:0];
            4'd3:    word_data = {8'd0, held_local_step[55:32]};
            4'd4:    word_data = {27'd0, held_trim_shift};
            4'd5:    word_data = held_step_limit;
            4'd6:    word_data = held_relock_limit;
            4'd7:    word_data = {28'd0, held_port_enable[4*target +: 4]};
            default: word_data = held_allowance[32*{target, word[1:0]} +: 32];
        endcase
    end

    always @(posedge clk_core) begin
        if (core_reset) begin
            config_write <= 4'd0;
        end else if (streaming & ~bus_in_reset) begin
            config_write <= (word < WORD_PORT_ENABLE) ? 4'b1111 : (4'b0001 << target);
        end else begin
            config_write <= 4'd0;
        end
        config_address <= word;
        config_data <= word_data;
    end

    // Top-level settings
    always @(posedge clk_core) begin
        if (core_reset) begin
            local_config <= LOCAL_RESET;
        end else if (take) begin
            local_config <= send_buffer[LOCAL_WIDTH+PARTITION_WIDTH-1:PARTITION_WIDTH];
        end
    end

endmodule

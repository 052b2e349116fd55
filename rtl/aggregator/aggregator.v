// Capture aggregator top level

module aggregator (
    input  wire          clk_core,
    input  wire          hclk,
    input  wire          rst_core_n,
    input  wire          hresetn,

    input  wire [15:0]   cap_valid,
    output wire [15:0]   cap_ready,
    input  wire [1023:0] cap_timestamp,
    input  wire [767:0]  cap_descriptor,

    input  wire          sync_valid,
    input  wire [3:0]    sync_port,
    input  wire [63:0]   sync_local_time,
    input  wire [63:0]   sync_master_time,

    output wire          out_valid,
    output wire [3:0]    out_port,
    output wire [63:0]   out_timestamp,
    output wire [47:0]   out_descriptor,

    input  wire          hsel,
    input  wire [11:0]   haddr,
    input  wire [1:0]    htrans,
    input  wire          hwrite,
    input  wire [2:0]    hsize,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [2:0]    hburst,
    input  wire [3:0]    hprot,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0]   hwdata,
    input  wire          hready,
    output wire [31:0]   hrdata,
    output wire          hreadyout,
    output wire          hresp,

    input  wire          scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [21:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [21:0]   scan_out
);

    // Resets
    // The bus reset is released synchronously to hclk and is used as it is,
    // so the first transfer after its release is taken.
    wire core_reset;
    wire bus_reset = ~hresetn;

    reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .rst_n_async (rst_core_n),
        .rst         (core_reset)
    );

    // Register file
    wire [31:0]   reg_kp;
    wire [31:0]   reg_ki;
    wire [31:0]   reg_local_step_frac;
    wire [23:0]   reg_local_step_int;
    wire [4:0]    reg_trim_shift;
    wire [31:0]   reg_step_limit;
    wire [31:0]   reg_relock_limit;
    wire [15:0]   reg_port_enable;
    wire [3:0]    reg_status_port;
    wire [31:0]   reg_idle_limit;
    wire [511:0]  reg_allowance;
    wire          config_written;
    wire          snapshot_write;
    wire          config_busy;
    wire          config_pending;
    wire          snapshot_busy;
    wire          core_ready;
    wire [1824:0] snapshot_copy;
    wire          snapshot_loaded;

    assign hresp = 1'b0;

    aggregator_register_file u_register_file (
        .hclk            (hclk),
        .bus_reset       (bus_reset),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hrdata          (hrdata),
        .hreadyout       (hreadyout),
        .kp              (reg_kp),
        .ki              (reg_ki),
        .local_step_frac (reg_local_step_frac),
        .local_step_int  (reg_local_step_int),
        .trim_shift      (reg_trim_shift),
        .step_limit      (reg_step_limit),
        .relock_limit    (reg_relock_limit),
        .port_enable     (reg_port_enable),
        .status_port     (reg_status_port),
        .idle_limit      (reg_idle_limit),
        .allowance       (reg_allowance),
        .config_written  (config_written),
        .snapshot_write  (snapshot_write),
        .config_busy     (config_busy),
        .config_pending  (config_pending),
        .snapshot_busy   (snapshot_busy),
        .core_ready      (core_ready),
        .snapshot        (snapshot_copy),
        .snapshot_loaded (snapshot_loaded)
    );

    // Configuration image
    localparam PARTITION_WIDTH = 717;
    localparam LOCAL_WIDTH = 36;
    localparam [LOCAL_WIDTH-1:0] LOCAL_RESET = {32'h4000_0000, 4'd0};

    wire [PARTITION_WIDTH-1:0] partition_image = {
        reg_allowance,
        reg_port_enable,
        reg_relock_limit,
        reg_step_limit,
        reg_trim_shift,
        reg_local_step_int,
        reg_local_step_frac,
        reg_ki,
        reg_kp
    };

    wire [LOCAL_WIDTH-1:0] local_image = {reg_idle_limit, reg_status_port};

    // Configuration crossing
    wire                                 config_request;
    wire                                 config_acknowledge;
    wire [LOCAL_WIDTH+PARTITION_WIDTH-1:0] send_buffer;
    wire                                 bus_reset_flag;
    wire                                 core_in_reset;
    wire                                 core_configured;
    wire [LOCAL_WIDTH-1:0]               local_config;
    wire [3:0]                           cfg_write;
    wire [3:0]                           cfg_address;
    wire [31:0]                          cfg_data;
    wire                                 cfg_valid;
    wire                                 cfg_clear;
    wire                                 samples_enabled;

    aggregator_config_sender #(
        .WIDTH (LOCAL_WIDTH + PARTITION_WIDTH)
    ) u_config_sender (
        .hclk            (hclk),
        .bus_reset       (bus_reset),
        .scan_en         (scan_en),
        .image           ({local_image, partition_image}),
        .config_written  (config_written),
        .core_reset      (core_reset),
        .core_configured (core_configured),
        .acknowledge     (config_acknowledge),
        .request         (config_request),
        .send_buffer     (send_buffer),
        .bus_reset_flag  (bus_reset_flag),
        .core_in_reset   (core_in_reset),
        .busy_next       (config_busy),
        .pending_next    (config_pending),
        .core_ready_next (core_ready)
    );

    aggregator_config_receiver #(
        .PARTITION_WIDTH (PARTITION_WIDTH),
        .LOCAL_WIDTH     (LOCAL_WIDTH),
        .LOCAL_RESET     (LOCAL_RESET)
    ) u_config_receiver (
        .clk_core         (clk_core),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .request          (config_request),
        .bus_reset_flag   (bus_reset_flag),
        .send_buffer      (send_buffer),
        .acknowledge      (config_acknowledge),
        .local_config     (local_config),
        .config_write     (cfg_write),
        .config_address   (cfg_address),
        .config_data      (cfg_data),
        .config_valid     (cfg_valid),
        .config_clear     (cfg_clear),
        .configured       (core_configured),
        .samples_enabled  (samples_enabled)
    );

    // Top-level settings
    wire [3:0]  status_port = local_config[3:0];
    wire [31:0] idle_limit  = local_config[35:4];

    // Sync-sample distribution
    wire [3:0]  normalizer_sync_valid;
    wire [1:0]  normalizer_sync_port;
    wire [63:0] normalizer_local_time;
    wire [63:0] normalizer_master_time;

    aggregator_sync_distribution u_sync_distribution (
        .clk_core               (clk_core),
        .core_reset             (core_reset),
        .samples_enabled        (samples_enabled),
        .sync_valid             (sync_valid),
        .sync_port              (sync_port),
        .sync_local_time        (sync_local_time),
        .sync_master_time       (sync_master_time),
        .normalizer_sync_valid  (normalizer_sync_valid),
        .normalizer_sync_port   (normalizer_sync_port),
        .normalizer_local_time  (normalizer_local_time),
        .normalizer_master_time (normalizer_master_time)
    );

    // Partition buses
    wire [15:0]   leaf_valid;
    wire [15:0]   leaf_absent;
    wire [1023:0] leaf_key;
    wire [767:0]  leaf_descriptor;
    wire [15:0]   leaf_credit;
    wire [15:0]   leaf_discard;
    wire [63:0]   merged_time;
    wire          merged_time_valid;
    wire [15:0]   event_accepted;
    wire [15:0]   event_late;
    wire [15:0]   event_absent;
    wire [3:0]    event_sync_taken;
    wire [3:0]    event_sync_dropped;
    wire          status_capture;
    wire [2:0]    status_word;
    wire [127:0]  status_data;
    wire [3:0]    status_locked;
    wire          merged_valid;
    wire [3:0]    merged_port;
    wire [63:0]   merged_timestamp;
    wire [47:0]   merged_descriptor;
    wire          merged_discarded;
    wire [63:0]   passed_time;
    wire          passed_time_valid;

    // Normalizer 0, ports 0 to 3
    normalizer u_normalizer_0 (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .cap_valid          (cap_valid[3:0]),
        .cap_ready          (cap_ready[3:0]),
        .cap_timestamp      (cap_timestamp[255:0]),
        .cap_descriptor     (cap_descriptor[191:0]),
        .sync_valid         (normalizer_sync_valid[0]),
        .sync_port          (normalizer_sync_port),
        .sync_local_time    (normalizer_local_time),
        .sync_master_time   (normalizer_master_time),
        .cfg_valid          (cfg_valid),
        .cfg_clear          (cfg_clear),
        .cfg_write          (cfg_write[0]),
        .cfg_address        (cfg_address),
        .cfg_data           (cfg_data),
        .leaf_valid         (leaf_valid[3:0]),
        .leaf_absent        (leaf_absent[3:0]),
        .leaf_key           (leaf_key[255:0]),
        .leaf_descriptor    (leaf_descriptor[191:0]),
        .leaf_credit        (leaf_credit[3:0]),
        .leaf_discard       (leaf_discard[3:0]),
        .merged_time        (merged_time),
        .merged_time_valid  (merged_time_valid),
        .event_accepted     (event_accepted[3:0]),
        .event_late         (event_late[3:0]),
        .event_absent       (event_absent[3:0]),
        .event_sync_taken   (event_sync_taken[0]),
        .event_sync_dropped (event_sync_dropped[0]),
        .status_port        (status_port[1:0]),
        .status_capture     (status_capture),
        .status_word        (status_word),
        .status_data        (status_data[31:0]),
        .status_locked      (status_locked[0]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[3:0]),
        .scan_out           (scan_out[3:0])
    );

    // Normalizer 1, ports 4 to 7
    normalizer u_normalizer_1 (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .cap_valid          (cap_valid[7:4]),
        .cap_ready          (cap_ready[7:4]),
        .cap_timestamp      (cap_timestamp[511:256]),
        .cap_descriptor     (cap_descriptor[383:192]),
        .sync_valid         (normalizer_sync_valid[1]),
        .sync_port          (normalizer_sync_port),
        .sync_local_time    (normalizer_local_time),
        .sync_master_time   (normalizer_master_time),
        .cfg_valid          (cfg_valid),
        .cfg_clear          (cfg_clear),
        .cfg_write          (cfg_write[1]),
        .cfg_address        (cfg_address),
        .cfg_data           (cfg_data),
        .leaf_valid         (leaf_valid[7:4]),
        .leaf_absent        (leaf_absent[7:4]),
        .leaf_key           (leaf_key[511:256]),
        .leaf_descriptor    (leaf_descriptor[383:192]),
        .leaf_credit        (leaf_credit[7:4]),
        .leaf_discard       (leaf_discard[7:4]),
        .merged_time        (merged_time),
        .merged_time_valid  (merged_time_valid),
        .event_accepted     (event_accepted[7:4]),
        .event_late         (event_late[7:4]),
        .event_absent       (event_absent[7:4]),
        .event_sync_taken   (event_sync_taken[1]),
        .event_sync_dropped (event_sync_dropped[1]),
        .status_port        (status_port[1:0]),
        .status_capture     (status_capture),
        .status_word        (status_word),
        .status_data        (status_data[63:32]),
        .status_locked      (status_locked[1]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[7:4]),
        .scan_out           (scan_out[7:4])
    );

    // Normalizer 2, ports 8 to 11
    normalizer u_normalizer_2 (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .cap_valid          (cap_valid[11:8]),
        .cap_ready          (cap_ready[11:8]),
        .cap_timestamp      (cap_timestamp[767:512]),
        .cap_descriptor     (cap_descriptor[575:384]),
        .sync_valid         (normalizer_sync_valid[2]),
        .sync_port          (normalizer_sync_port),
        .sync_local_time    (normalizer_local_time),
        .sync_master_time   (normalizer_master_time),
        .cfg_valid          (cfg_valid),
        .cfg_clear          (cfg_clear),
        .cfg_write          (cfg_write[2]),
        .cfg_address        (cfg_address),
        .cfg_data           (cfg_data),
        .leaf_valid         (leaf_valid[11:8]),
        .leaf_absent        (leaf_absent[11:8]),
        .leaf_key           (leaf_key[767:512]),
        .leaf_descriptor    (leaf_descriptor[575:384]),
        .leaf_credit        (leaf_credit[11:8]),
        .leaf_discard       (leaf_discard[11:8]),
        .merged_time        (merged_time),
        .merged_time_valid  (merged_time_valid),
        .event_accepted     (event_accepted[11:8]),
        .event_late         (event_late[11:8]),
        .event_absent       (event_absent[11:8]),
        .event_sync_taken   (event_sync_taken[2]),
        .event_sync_dropped (event_sync_dropped[2]),
        .status_port        (status_port[1:0]),
        .status_capture     (status_capture),
        .status_word        (status_word),
        .status_data        (status_data[95:64]),
        .status_locked      (status_locked[2]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[11:8]),
        .scan_out           (scan_out[11:8])
    );

    // Normalizer 3, ports 12 to 15
    normalizer u_normalizer_3 (
        .clk_core           (clk_core),
        .rst_core_n         (rst_core_n),
        .cap_valid          (cap_valid[15:12]),
        .cap_ready          (cap_ready[15:12]),
        .cap_timestamp      (cap_timestamp[1023:768]),
        .cap_descriptor     (cap_descriptor[767:576]),
        .sync_valid         (normalizer_sync_valid[3]),
        .sync_port          (normalizer_sync_port),
        .sync_local_time    (normalizer_local_time),
        .sync_master_time   (normalizer_master_time),
        .cfg_valid          (cfg_valid),
        .cfg_clear          (cfg_clear),
        .cfg_write          (cfg_write[3]),
        .cfg_address        (cfg_address),
        .cfg_data           (cfg_data),
        .leaf_valid         (leaf_valid[15:12]),
        .leaf_absent        (leaf_absent[15:12]),
        .leaf_key           (leaf_key[1023:768]),
        .leaf_descriptor    (leaf_descriptor[767:576]),
        .leaf_credit        (leaf_credit[15:12]),
        .leaf_discard       (leaf_discard[15:12]),
        .merged_time        (merged_time),
        .merged_time_valid  (merged_time_valid),
        .event_accepted     (event_accepted[15:12]),
        .event_late         (event_late[15:12]),
        .event_absent       (event_absent[15:12]),
        .event_sync_taken   (event_sync_taken[3]),
        .event_sync_dropped (event_sync_dropped[3]),
        .status_port        (status_port[1:0]),
        .status_capture     (status_capture),
        .status_word        (status_word),
        .status_data        (status_data[127:96]),
        .status_locked      (status_locked[3]),
        .scan_en            (scan_en),
        .scan_in            (scan_in[15:12]),
        .scan_out           (scan_out[15:12])
    );

    // Merge
    merge u_merge (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .leaf_valid        (leaf_valid),
        .leaf_absent       (leaf_absent),
        .leaf_key          (leaf_key),
        .leaf_descriptor   (leaf_descriptor),
        .leaf_credit       (leaf_credit),
        .leaf_discard      (leaf_discard),
        .merged_valid      (merged_valid),
        .merged_port       (merged_port),
        .merged_timestamp  (merged_timestamp),
        .merged_descriptor (merged_descriptor),
        .merged_discarded  (merged_discarded),
        .passed_time       (passed_time),
        .passed_time_valid (passed_time_valid),
        .scan_en           (scan_en),
        .scan_in           (scan_in[19:16]),
        .scan_out          (scan_out[19:16])
    );

    // Output stage
    wire record_dropped;
    wire order_armed;

    aggregator_output_stage u_output_stage (
        .clk_core          (clk_core),
        .core_reset        (core_reset),
        .merged_valid      (merged_valid),
        .merged_port       (merged_port),
        .merged_timestamp  (merged_timestamp),
        .merged_descriptor (merged_descriptor),
        .merged_discarded  (merged_discarded),
        .idle_limit        (idle_limit),
        .out_valid         (out_valid),
        .out_port          (out_port),
        .out_timestamp     (out_timestamp),
        .out_descriptor    (out_descriptor),
        .record_dropped    (record_dropped),
        .order_armed       (order_armed)
    );

    // Return the reference time to the normalizers
    aggregator_time_relay u_time_relay (
        .clk_core          (clk_core),
        .core_reset        (core_reset),
        .stored_time       (out_timestamp),
        .stored_time_valid (order_armed),
        .passed_time       (passed_time),
        .passed_time_valid (passed_time_valid),
        .merged_time       (merged_time),
        .merged_time_valid (merged_time_valid)
    );

    // Counters
    wire [1663:0] counters;

    aggregator_event_counters u_event_counters (
        .clk_core           (clk_core),
        .core_reset         (core_reset),
        .event_accepted     (event_accepted),
        .event_late         (event_late),
        .event_absent       (event_absent),
        .event_sync_taken   (event_sync_taken),
        .event_sync_dropped (event_sync_dropped),
        .record_merged      (out_valid),
        .record_dropped     (record_dropped),
        .counters           (counters)
    );

    // Snapshot crossing
    wire          snapshot_request;
    wire          snapshot_acknowledge;
    wire [1824:0] core_snapshot;

    aggregator_snapshot_capture u_snapshot_capture (
        .clk_core      (clk_core),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .request       (snapshot_request),
        .acknowledge   (snapshot_acknowledge),
        .counters      (counters),
        .status_select  (status_port[3:2]),
        .status_capture (status_capture),
        .status_word    (status_word),
        .status_data    (status_data),
        .status_locked  (status_locked),
        .snapshot      (core_snapshot)
    );

    aggregator_snapshot_copy u_snapshot_copy (
        .hclk            (hclk),
        .bus_reset       (bus_reset),
        .scan_en         (scan_en),
        .snapshot_write  (snapshot_write),
        .core_in_reset   (core_in_reset),
        .request         (snapshot_request),
        .acknowledge     (snapshot_acknowledge),
        .core_snapshot   (core_snapshot),
        .snapshot        (snapshot_copy),
        .snapshot_loaded (snapshot_loaded),
        .busy_next       (snapshot_busy)
    );

    // Top-level scan chains
    // Chains 20 (clk_core) and 21 (hclk) are stitched in the netlist.
    assign scan_out[21:20] = 2'b00;

endmodule

// Merge partition

module merge #(
    parameter LEAF_DEPTH = 4,
    parameter NODE_DEPTH = 2
) (
    input  wire          clk_core,
    input  wire          rst_core_n,
    input  wire [15:0]   leaf_valid,
    input  wire [15:0]   leaf_absent,
    input  wire [1023:0] leaf_key,
    input  wire [767:0]  leaf_descriptor,
    input  wire [15:0]   leaf_discard,
    output wire [15:0]   leaf_credit,
    output wire          merged_valid,
    output wire [3:0]    merged_port,
    output wire [63:0]   merged_timestamp,
    output wire [47:0]   merged_descriptor,
    output wire          merged_discarded,
    output wire [63:0]   passed_time,
    output wire          passed_time_valid,
    input  wire          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]    scan_out
);

    wire rst;

    // Leaf heads
    wire [15:0]       leaf_head_valid;
    wire [15:0]       leaf_head_absent;
    wire [16*113-1:0] leaf_head_entry;
    wire [15:0]       leaf_pop;
    wire [15:0]       port_discard;

    // Node heads by level, each entry one port bit wider than its children's
    wire [7:0]        level1_valid;
    wire [7:0]        level1_absent;
    wire [8*114-1:0]  level1_entry;
    wire [7:0]        level1_pop;
    wire [3:0]        level2_valid;
    wire [3:0]        level2_absent;
    wire [4*115-1:0]  level2_entry;
    wire [3:0]        level2_pop;
    wire [1:0]        level3_valid;
    wire [1:0]        level3_absent;
    wire [2*116-1:0]  level3_entry;
    wire [1:0]        level3_pop;

    reset_sync u_reset_sync (
        .clk         (clk_core),
        .rst_n_async (rst_core_n),
        .rst         (rst)
    );

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : leaf
            merge_leaf #(
                .LEAF_DEPTH (LEAF_DEPTH)
            ) u_leaf (
                .clk             (clk_core),
                .rst             (rst),
                .scan_en         (scan_en),
                .leaf_valid      (leaf_valid[k]),
                .leaf_absent     (leaf_absent[k]),
                .leaf_key        (leaf_key[64*k +: 64]),
                .leaf_descriptor (leaf_descriptor[48*k +: 48]),
                .leaf_discard    (leaf_discard[k]),
                .leaf_credit     (leaf_credit[k]),
                .port_discard    (port_discard[k]),
                .pop             (leaf_pop[k]),
                .head_valid      (leaf_head_valid[k]),
                .head_absent     (leaf_head_absent[k]),
                .head_entry      (leaf_head_entry[113*k +: 113])
            );
        end

        for (k = 0; k < 8; k = k + 1) begin : level1
            merge_node #(
                .NODE_DEPTH  (NODE_DEPTH),
                .CHILD_WIDTH (113),
                .LEAVES      (2)
            ) u_node (
                .clk          (clk_core),
                .rst          (rst),
                .scan_en      (scan_en),
                .left_valid   (leaf_head_valid[2*k]),
                .left_absent  (leaf_head_absent[2*k]),
                .left_entry   (leaf_head_entry[113*(2*k) +: 113]),
                .left_pop     (leaf_pop[2*k]),
                .right_valid  (leaf_head_valid[2*k+1]),
                .right_absent (leaf_head_absent[2*k+1]),
                .right_entry  (leaf_head_entry[113*(2*k+1) +: 113]),
                .right_pop    (leaf_pop[2*k+1]),
                .discard      (port_discard[2*k +: 2]),
                .pop          (level1_pop[k]),
                .head_valid   (level1_valid[k]),
                .head_absent  (level1_absent[k]),
                .head_entry   (level1_entry[114*k +: 114])
            );
        end

        for (k = 0; k < 4; k = k + 1) begin : level2
            merge_node #(
                .NODE_DEPTH  (NODE_DEPTH),
                .CHILD_WIDTH (114),
                .LEAVES      (4)
            ) u_node (
                .clk          (clk_core),
                .rst          (rst),
                .scan_en      (scan_en),
                .left_valid   (level1_valid[2*k]),
                .left_absent  (level1_absent[2*k]),
                .left_entry   (level1_entry[114*(2*k) +: 114]),
                .left_pop     (level1_pop[2*k]),
                .right_valid  (level1_valid[2*k+1]),
                .right_absent (level1_absent[2*k+1]),
                .right_entry  (level1_entry[114*(2*k+1) +: 114]),
                .right_pop    (level1_pop[2*k+1]),
                .discard      (port_discard[4*k +: 4]),
                .pop          (level2_pop[k]),
                .head_valid   (level2_valid[k]),
                .head_absent  (level2_absent[k]),
                .head_entry   (level2_entry[115*k +: 115])
            );
        end

        for (k = 0; k < 2; k = k + 1) begin : level3
            merge_node #(
                .NODE_DEPTH  (NODE_DEPTH),
                .CHILD_WIDTH (115),
                .LEAVES      (8)
            ) u_node (
                .clk          (clk_core),
                .rst          (rst),
                .scan_en      (scan_en),
                .left_valid   (level2_valid[2*k]),
                .left_absent  (level2_absent[2*k]),
                .left_entry   (level2_entry[115*(2*k) +: 115]),
                .left_pop     (level2_pop[2*k]),
                .right_valid  (level2_valid[2*k+1]),
                .right_absent (level2_absent[2*k+1]),
                .right_entry  (level2_entry[115*(2*k+1) +: 115]),
                .right_pop    (level2_pop[2*k+1]),
                .discard      (port_discard[8*k +: 8]),
                .pop          (level3_pop[k]),
                .head_valid   (level3_valid[k]),
                .head_absent  (level3_absent[k]),
                .head_entry   (level3_entry[116*k +: 116])
            );
        end
    endgenerate

    merge_root u_root (
        .clk               (clk_core),
        .rst               (rst),
        .scan_en           (scan_en),
        .left_valid        (level3_valid[0]),
        .left_absent       (level3_absent[0]),
        .left_entry        (level3_entry[115:0]),
        .left_pop          (level3_pop[0]),
        .right_valid       (level3_valid[1]),
        .right_absent      (level3_absent[1]),
        .right_entry       (level3_entry[231:116]),
        .right_pop         (level3_pop[1]),
        .discard           (port_discard),
        .merged_valid      (merged_valid),
        .merged_port       (merged_port),
        .merged_timestamp  (merged_timestamp),
        .merged_descriptor (merged_descriptor),
        .merged_discarded  (merged_discarded),
        .passed_time       (passed_time),
        .passed_time_valid (passed_time_valid)
    );

    // Leave scan open until the chains are stitched into the netlist
    assign scan_out = 4'b0000;

endmodule

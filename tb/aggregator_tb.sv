// Capture aggregator testbench

`timescale 1ns/1ps

module aggregator_tb;

    localparam int PORTS = 16;

    // Clocks and resets
    real core_period_ns = 1.06667;
    real bus_period_ns = 2.5;
    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic rst_core_n = 1'b0;
    logic hresetn = 1'b0;

    // Design ports
    logic [15:0]   cap_valid = '0;
    wire  [15:0]   cap_ready;
    logic [1023:0] cap_timestamp = '0;
    logic [767:0]  cap_descriptor = '0;
    logic          sync_valid = 1'b0;
    logic [3:0]    sync_port = '0;
    logic [63:0]   sync_local_time = '0;
    logic [63:0]   sync_master_time = '0;
    wire           out_valid;
    wire  [3:0]    out_port;
    wire  [63:0]   out_timestamp;
    wire  [47:0]   out_descriptor;
    logic          hsel = 1'b0;
    logic [11:0]   haddr = '0;
    logic [1:0]    htrans = '0;
    logic          hwrite = 1'b0;
    logic [2:0]    hsize = 3'd2;
    logic [2:0]    hburst = '0;
    logic [3:0]    hprot = '0;
    logic [31:0]   hwdata = '0;
    wire           hready;
    wire  [31:0]   hrdata;
    wire           hreadyout;
    wire           hresp;
    logic          scan_en = 1'b0;
    logic [21:0]   scan_in = '0;
    wire  [21:0]   scan_out;

    aggregator dut (
        .clk_core         (clk_core),
        .hclk             (hclk),
        .rst_core_n       (rst_core_n),
        .hresetn          (hresetn),
        .cap_valid        (cap_valid),
        .cap_ready        (cap_ready),
        .cap_timestamp    (cap_timestamp),
        .cap_descriptor   (cap_descriptor),
        .sync_valid       (sync_valid),
        .sync_port        (sync_port),
        .sync_local_time  (sync_local_time),
        .sync_master_time (sync_master_time),
        .out_valid        (out_valid),
        .out_port         (out_port),
        .out_timestamp    (out_timestamp),
        .out_descriptor   (out_descriptor),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hburst           (hburst),
        .hprot            (hprot),
        .hwdata           (hwdata),
        .hready           (hready),
        .hrdata           (hrdata),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // Progress and verdict
    int errors = 0;
    int port_count = PORTS;
    int checks = 0;
    string test_name = "workload";
    int seed = 1;

    task automatic fail(input string text);
        errors++;
        $display("ERROR at %0.1f ns: %s", $realtime, text);
        if (errors >= 25) begin
            $display("too many errors, stopping");
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
        checks++;
        if (seen !== wanted) begin
            fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
        end
    endtask

    task automatic step(input string text);
        $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
    endtask

    `include "aggregator_tb_model.svh"
    `include "aggregator_tb_bus.svh"
    `include "aggregator_tb_traffic.svh"
    `include "aggregator_tb_tests.svh"
    `include "aggregator_tb_checks.svh"

    // Generate the clocks
    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period)) begin
            core_period_ns = period;
        end
    end

    always begin
        #(core_period_ns / 2.0);
        clk_core = ~clk_core;
    end

    always begin
        #(bus_period_ns / 2.0);
        hclk = ~hclk;
    end

    // Stop a run that hangs
    initial begin
        real limit_ns;
        limit_ns = 200000.0;
        void'($value$plusargs("watchdog_ns=%f", limit_ns));
        #(limit_ns);
        $display("ERROR: watchdog expired after %0.0f ns in test %s", limit_ns, test_name);
        $display("BENCH FAIL");
        $finish;
    end

    // Run the selected test
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("trace_ports=%h", trace_ports));
        bench_start();
        case (test_name)
            "workload": begin
                test_workload();
                test_joins();
                test_fractions();
            end
            "registers":    test_registers();
            "core_reset":   test_core_reset();
            "bus_reset": begin
                test_bus_reset();
                bench_start();
                check_snapshot_after_bus_reset();
            end
            "both_resets":  test_both_resets();
            "servo":        test_servo();
            "wrap":         test_wrap();
            "merge":        test_merge();
            "drift":        test_drift();
            "output":       test_output();
            "relock":       test_relock();
            "joins":        test_joins();
            "fractions":    test_fractions();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase
        $display("%s: %0d checks, %0d records out, %0d errors", test_name, checks, records_out_total, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule

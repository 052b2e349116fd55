// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

    reg clk_core = 1'b0;
    reg hclk = 1'b0;
    reg rst_core_n = 1'b0;
    reg hresetn = 1'b0;
    reg [15:0] cap_valid = 16'h0;
    reg [1023:0] cap_timestamp = 1024'h0;
    reg [767:0] cap_descriptor = 768'h0;
    reg sync_valid = 1'b0;
    reg [3:0] sync_port = 4'h0;
    reg [63:0] sync_local_time = 64'h0;
    reg [63:0] sync_master_time = 64'h0;
    reg hsel = 1'b0;
    reg [11:0] haddr = 12'h0;
    reg [1:0] htrans = 2'b00;
    reg hwrite = 1'b0;
    reg [2:0] hsize = 3'd2;
    reg [31:0] hwdata = 32'h0;
    wire [15:0] cap_ready;
    wire out_valid;
    wire [3:0] out_port;
    wire [63:0] out_timestamp;
    wire [47:0] out_descriptor;
    wire [31:0] hrdata;
    wire hreadyout;
    wire hresp;
    wire [21:0] scan_out;

    aggregator dut (
        .clk_core (clk_core), .hclk (hclk), .rst_core_n (rst_core_n), .hresetn (hresetn),
        .cap_valid (cap_valid), .cap_ready (cap_ready), .cap_timestamp (cap_timestamp), .cap_descriptor (cap_descriptor),
        .sync_valid (sync_valid), .sync_port (sync_port), .sync_local_time (sync_local_time), .sync_master_time (sync_master_time),
        .out_valid (out_valid), .out_port (out_port), .out_timestamp (out_timestamp), .out_descriptor (out_descriptor),
        .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite), .hsize (hsize), .hburst (3'd0), .hprot (4'd0),
        .hwdata (hwdata), .hready (hreadyout), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
        .scan_en (1'b0), .scan_in (22'h0), .scan_out (scan_out)
    );

    always #0.5333 clk_core = ~clk_core;
    always #1.25 hclk = ~hclk;

    integer errors = 0;
    integer checked = 0;
    reg judging = 1'b0;
    reg [63:0] local_time = 64'h0000_1000_0000_0000;
    reg [31:0] status = 32'h0;
    integer polls;

    // Count local time in the units of the interface
    always @(negedge clk_core) begin
        local_time <= local_time + 64'd69905;
    end

    // Check the control outputs at every falling core edge once reset has acted
    always @(negedge clk_core) begin
        if (judging) begin
            checked = checked + 1;
            if ((^{cap_ready, out_valid, hreadyout, hresp}) === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("ERROR at %0.1f ns: cap_ready %b out_valid %b hreadyout %b hresp %b", $realtime,
                             cap_ready, out_valid, hreadyout, hresp);
                end
            end
        end
    end

    initial begin
        $display("holding both resets for 40 core cycles");
        repeat (10) @(negedge clk_core);
        judging = 1'b1;
        repeat (30) @(negedge clk_core);
        @(negedge hclk);
        hresetn = 1'b1;
        rst_core_n = 1'b1;
        $display("resets released, watching the outputs");
        repeat (40) @(negedge hclk);

        // Read the identifier and check the read data too
        hsel = 1'b1;
        haddr = 12'h000;
        htrans = 2'b10;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        while (hreadyout === 1'b0) begin
            @(negedge hclk);
        end
        if ((^hrdata) === 1'bx) begin
            errors = errors + 1;
            $display("ERROR: hrdata %h is unknown", hrdata);
        end else begin
            $display("ID reads 0x%h", hrdata);
        end
        repeat (300) @(negedge clk_core);

        // Enable port 0 alone and wait for the configuration
        $display("enabling port 0 alone");
        @(negedge hclk);
        hsel = 1'b1;
        haddr = 12'h02C;
        htrans = 2'b10;
        hwrite = 1'b1;
        @(negedge hclk);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'h0000_0001;
        @(negedge hclk);

        // The transfer starts a few cycles after the write, so poll only once it is under way
        repeat (4) @(negedge hclk);
        polls = 0;
        status = 32'h0;
        while (status[3:0] !== 4'b1000 && polls < 100) begin
            hsel = 1'b1;
            haddr = 12'h008;
            htrans = 2'b10;
            @(negedge hclk);
            hsel = 1'b0;
            htrans = 2'b00;
            @(negedge hclk);
            while (hreadyout === 1'b0) begin
                @(negedge hclk);
            end
            status = hrdata;
            polls = polls + 1;
        end
        $display("STATUS reads 0x%h after %0d polls", status, polls);

        // Lock port 0 with one sync sample
        @(negedge clk_core);
        sync_valid = 1'b1;
        sync_port = 4'd0;
        sync_local_time = local_time;
        sync_master_time = 64'h0123_4567_0000_0000;
        @(negedge clk_core);
        sync_valid = 1'b0;
        repeat (100) @(negedge clk_core);

        // Send records on port 0 and on port 9, which is disabled, in every cycle
        // Port 9 lies in the other half of the tree, so that its key meets port 0's records at the root.
        $display("records on port 0 and on disabled port 9 for 600 core cycles");
        cap_valid = 16'h0201;
        repeat (600) begin
            cap_timestamp[63:0] = local_time;
            cap_timestamp[639:576] = local_time;
            cap_descriptor[47:0] = local_time[47:0];
            cap_descriptor[479:432] = local_time[47:0];
            @(negedge clk_core);
        end
        cap_valid = 16'h0;
        repeat (300) @(negedge clk_core);
        $display("%0d cycles checked, %0d with an unknown control output", checked, errors);
        if (errors == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL");
        end
        $finish;
    end

endmodule

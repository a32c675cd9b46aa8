// Identity read of a gate netlist

`timescale 1ns/1ps

module revision_read_tb;

    localparam real HALF_PERIOD = 2.0;
    localparam int  RESET_CYCLES = 8;
    localparam int  SETTLE_CYCLES = 8;

    reg          hclk = 1'b0;
    reg          hresetn = 1'b0;
    reg          hsel = 1'b0;
    reg  [11:0]  haddr = 12'h0;
    reg  [1:0]   htrans = 2'b00;
    reg          hwrite = 1'b0;
    reg  [2:0]   hsize = 3'd2;
    reg  [31:0]  expected;

    wire [15:0]  scan_out;
    wire         mac_ready;
    wire [15:0]  mac_llid;
    wire         grant_ready;
    wire [31:0]  lane0_data;
    wire [31:0]  lane1_data;
    wire         lane0_tx_en;
    wire         lane1_tx_en;
    wire [31:0]  hrdata;
    wire         hreadyout;
    wire         hresp;

    always #(HALF_PERIOD) hclk = ~hclk;

    // Hold the core and pma domains in reset with their clocks stopped
    // The identity read needs the bus domain alone.
    utx dut (
        .core_clk       (1'b0),
        .core_rst_n     (1'b0),
        .pma_clk        (1'b0),
        .pma_rst_n      (1'b0),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .test_clk       (1'b0),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'h0),
        .scan_out       (scan_out),
        .mac_valid      (1'b0),
        .mac_data       (132'h0),
        .mac_ready      (mac_ready),
        .mac_llid       (mac_llid),
        .mac_time_load  (1'b0),
        .mac_time_value (32'h0),
        .grant_valid    (1'b0),
        .grant_channel  (1'b0),
        .grant_start    (32'h0),
        .grant_length   (16'h0),
        .grant_llid     (16'h0),
        .grant_ready    (grant_ready),
        .lane0_data     (lane0_data),
        .lane1_data     (lane1_data),
        .lane0_tx_en    (lane0_tx_en),
        .lane1_tx_en    (lane1_tx_en),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (32'h0),
        .hready         (1'b1),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp)
    );

    task automatic finish_fail(input string reason);
        $display("REVISION READ FAIL: %s", reason);
        $fatal(1, "identity read failed");
    endtask

    initial begin
        if (!$value$plusargs("revision_id=%h", expected)) begin
            finish_fail("no +revision_id=HEX given");
        end
        $display("revision read: expecting ID 0x%08h", expected);

        // Reset the bus domain, driving inputs on the falling edge
        repeat (RESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge hclk);
        $display("revision read: hresetn released, hreadyout %b hresp %b", hreadyout, hresp);
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            finish_fail($sformatf("bus not ready after reset (hreadyout %b, hresp %b)", hreadyout, hresp));
        end

        // Address phase of a word read of ID
        hsel = 1'b1;
        haddr = 12'h000;
        htrans = 2'b10;
        hwrite = 1'b0;
        hsize = 3'd2;
        @(negedge hclk);

        // Data phase
        hsel = 1'b0;
        htrans = 2'b00;
        $display("revision read: ID 0x%08h, hreadyout %b, hresp %b", hrdata, hreadyout, hresp);
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            finish_fail($sformatf("read not completed (hreadyout %b, hresp %b)", hreadyout, hresp));
        end
        if (hrdata !== expected) begin
            finish_fail($sformatf("ID reads 0x%08h, expected 0x%08h (metal revision %0d, expected %0d)",
                                  hrdata, expected, hrdata[3:0], expected[3:0]));
        end
        $display("REVISION READ PASS: ID 0x%08h, metal revision %0d", hrdata, hrdata[3:0]);
        $finish;
    end

    initial begin
        #(2.0 * HALF_PERIOD * 200);
        finish_fail("time-out");
    end

endmodule

// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

    reg          core_clk = 1'b0;
    reg          pma_clk = 1'b0;
    reg          hclk = 1'b0;
    reg          core_rst_n;
    reg          pma_rst_n;
    reg          hresetn;
    reg          pma_clk_run = 1'b0;
    integer      failures = 0;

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

    always #0.426667 core_clk = ~core_clk;
    always #2.0 hclk = ~hclk;

    always begin
        #0.620606;
        if (pma_clk_run) begin
            pma_clk = ~pma_clk;
        end
    end

    // Hold every input at a known level; only the registers start unknown.
    utx dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .pma_clk        (pma_clk),
        .pma_rst_n      (pma_rst_n),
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
        .hsel           (1'b0),
        .haddr          (12'h0),
        .htrans         (2'b00),
        .hwrite         (1'b0),
        .hsize          (3'b010),
        .hwdata         (32'h0),
        .hready         (1'b1),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp)
    );

    task automatic expect_known(input string name, input logic [131:0] value, input integer width);
        logic [131:0] mask;
        mask = (width >= 132) ? {132{1'b1}} : ((132'h1 << width) - 132'h1);
        if ((^(value & mask)) === 1'bx) begin
            $display("FAIL %s is unknown (%0h) at %0t", name, value & mask, $time);
            failures = failures + 1;
        end else begin
            $display("ok   %s = %0h", name, value & mask);
        end
    endtask

    task automatic expect_value(input string name, input logic value, input logic expected);
        if (value !== expected) begin
            $display("FAIL %s is %b, expected %b at %0t", name, value, expected, $time);
            failures = failures + 1;
        end else begin
            $display("ok   %s = %b", name, value);
        end
    endtask

    task automatic check_outputs(input string phase);
        $display("-- %s", phase);
        expect_known("mac_ready", mac_ready, 1);
        expect_known("mac_llid", mac_llid, 16);
        expect_known("grant_ready", grant_ready, 1);
        expect_value("lane0_tx_en", lane0_tx_en, 1'b0);
        expect_value("lane1_tx_en", lane1_tx_en, 1'b0);
        expect_known("lane0_data", lane0_data, 32);
        expect_known("lane1_data", lane1_data, 32);
        expect_known("hreadyout", hreadyout, 1);
        expect_known("hresp", hresp, 1);
        expect_known("scan_out", scan_out, 16);
    endtask

    initial begin
        // Assert the resets from their unknown power-up level
        #0.5;
        core_rst_n = 1'b0;
        pma_rst_n = 1'b0;
        hresetn = 1'b0;
        $display("reset check: all resets asserted, pma_clk stopped");

        // Release the core reset first, after its shortest allowed length
        #4.1;
        core_rst_n = 1'b1;
        $display("reset check: core_rst_n released, hresetn and pma_rst_n held");

        // Expect tx_en cleared by the reset alone, before pma_clk has an edge
        #36;
        expect_value("lane0_tx_en", lane0_tx_en, 1'b0);
        expect_value("lane1_tx_en", lane1_tx_en, 1'b0);

        // Start pma_clk, then release the other two resets apart
        pma_clk_run = 1'b1;
        #40;
        pma_rst_n = 1'b1;
        #0.8;
        hresetn = 1'b1;

        // Let the synchronizers and the control sends settle
        #400;
        check_outputs("after release of all resets");

        // Expect both ready outputs low, since ENABLE has not been written
        expect_value("grant_ready", grant_ready, 1'b0);
        expect_value("mac_ready", mac_ready, 1'b0);

        // Stop pma_clk, then assert its reset alone
        $display("reset check: pma_rst_n with pma_clk stopped");
        pma_clk_run = 1'b0;
        #7;
        pma_rst_n = 1'b0;
        #1;
        expect_value("lane0_tx_en", lane0_tx_en, 1'b0);
        expect_value("lane1_tx_en", lane1_tx_en, 1'b0);

        // Restart the clock and release the reset
        #20;
        pma_clk_run = 1'b1;
        #20;
        pma_rst_n = 1'b1;
        #200;
        check_outputs("after pma reset alone");

        // Repeat for the core reset alone and the AHB reset alone
        core_rst_n = 1'b0;
        #20;
        core_rst_n = 1'b1;
        #300;
        check_outputs("after core reset alone");

        hresetn = 1'b0;
        #40;
        hresetn = 1'b1;
        #300;
        check_outputs("after AHB reset alone");

        if (failures == 0) begin
            $display("RESET CHECK PASS");
        end else begin
            $display("RESET CHECK FAIL: %0d outputs unknown or wrong", failures);
            $error("reset check failed");
        end
        $finish;
    end

endmodule

// Power-up reset check

`timescale 1ns/1ps

module power_up_tb;

    localparam real CORE_PERIOD = 0.853333;
    localparam real PMA_PERIOD  = 1.241212;
    localparam real H_PERIOD    = 4.0;
    localparam real DRIVE       = 0.4;

    // The send leaves at the first hclk edge after the write's data phase. The core
    // then needs at most five core_clk periods (two synchronizer stages, its field
    // register and the grant_ready register, with up to one period of phase), and the
    // limit allows 16.
    localparam real ENABLE_LIMIT = H_PERIOD + 16.0 * CORE_PERIOD;

    localparam real RUN_LIMIT = 2000.0;

    localparam [11:0] CONTROL     = 12'h004;
    localparam [11:0] LEAD_WINDOW = 12'h008;
    localparam [11:0] SP_WORDS    = 12'h00C;
    localparam [11:0] STATUS      = 12'h010;

    // Start high so that the drop at time 0 is a falling edge at every register
    logic core_rst_n = 1'b1;
    logic pma_rst_n  = 1'b1;
    logic hresetn    = 1'b1;

    logic core_clk;
    logic pma_clk;
    logic hclk;

    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [31:0] hwdata;
    wire  [31:0] hrdata;
    wire         hreadyout;
    wire         hresp;

    wire  [15:0] scan_out;
    wire         mac_ready;
    wire  [15:0] mac_llid;
    wire         grant_ready;
    wire  [31:0] lane0_data;
    wire  [31:0] lane1_data;
    wire         lane0_tx_en;
    wire         lane1_tx_en;

    int unsigned seed;
    int unsigned state;
    real         core_phase;
    real         pma_phase;
    real         h_phase;
    real         core_release;
    real         pma_release;
    real         h_release;
    real         enable_delay;

    bit          drawn = 1'b0;
    bit          watching = 1'b0;
    bit          enable_done = 1'b0;
    real         enable_time;
    int          failures = 0;
    int          grant_takes = 0;
    int          mac_takes = 0;
    real         grant_first = -1.0;
    real         mac_first = -1.0;
    bit          grant_first_hreset;
    bit          mac_first_hreset;

    // Hold a grant and idle blocks on offer, so that a ready output that rises takes
    // a transfer. The grant starts at local time 1500, within the default lead window
    // from the core reset on, so a grant taken early also opens an envelope and raises
    // mac_ready. The grant taken after the write starts its burst after the run ends.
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
        .mac_valid      (1'b1),
        .mac_data       ({56'h0, 8'h1E, 2'b01, 56'h0, 8'h1E, 2'b01}),
        .mac_ready      (mac_ready),
        .mac_llid       (mac_llid),
        .mac_time_load  (1'b0),
        .mac_time_value (32'h0),
        .grant_valid    (1'b1),
        .grant_channel  (1'b0),
        .grant_start    (32'd1500),
        .grant_length   (16'd1000),
        .grant_llid     (16'h0001),
        .grant_ready    (grant_ready),
        .lane0_data     (lane0_data),
        .lane1_data     (lane1_data),
        .lane0_tx_en    (lane0_tx_en),
        .lane1_tx_en    (lane1_tx_en),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (3'd2),
        .hwdata         (hwdata),
        .hready         (hreadyout),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp)
    );

    // Draw a number in [0, 1) from the seed's own sequence
    // The times do not come from the simulator's generator, so a seed gives the same
    // times on every RTL whatever its register count.
    function automatic real draw();
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        return real'(state) / 4294967296.0;
    endfunction

    // Run the clocks from their phases
    // Edges are placed at multiples of the half period from the phase, so that the
    // rounding to 1 ps does not add up over the run.
    initial begin
        real edge_time;
        wait (drawn);
        edge_time = core_phase;
        forever begin
            #(edge_time - $realtime);
            core_clk = !core_clk;
            edge_time = edge_time + CORE_PERIOD / 2.0;
        end
    end

    initial begin
        real edge_time;
        wait (drawn);
        edge_time = pma_phase;
        forever begin
            #(edge_time - $realtime);
            pma_clk = !pma_clk;
            edge_time = edge_time + PMA_PERIOD / 2.0;
        end
    end

    initial begin
        real edge_time;
        wait (drawn);
        edge_time = h_phase;
        forever begin
            #(edge_time - $realtime);
            hclk = !hclk;
            edge_time = edge_time + H_PERIOD / 2.0;
        end
    end

    // Record a ready output seen at 1 before ENABLE is written
    task automatic note_ready(input string port, input logic value, inout real first, inout bit in_hreset);
        if (value !== 1'b0 && first < 0.0) begin
            first = $realtime;
            in_hreset = (hresetn == 1'b0);
            $display("power-up: %s is %b at %.3f ns before ENABLE is written (hresetn %b)",
                     port, value, first, hresetn);
        end
    endtask

    task automatic check_ready();
        if (watching && !enable_done) begin
            note_ready("grant_ready", grant_ready, grant_first, grant_first_hreset);
            note_ready("mac_ready", mac_ready, mac_first, mac_first_hreset);
        end
    endtask

    // Look at both core_clk edges and 1 ps after every change
    // The delay keeps the zero-width steps between simulation deltas out of the check.
    always @(posedge core_clk or negedge core_clk) begin
        check_ready();
    end

    initial begin
        wait (watching);
        forever begin
            @(grant_ready or mac_ready);
            #0.001;
            check_ready();
        end
    end

    // Count transfers the sources make, as they see them at core_clk edges
    always @(posedge core_clk) begin
        if (watching && !enable_done) begin
            if (grant_ready === 1'b1) begin
                grant_takes++;
            end
            if (mac_ready === 1'b1) begin
                mac_takes++;
            end
        end
    end

    // Run one AHB-Lite word transfer; hready follows hreadyout, as on a bus with one slave
    task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                       output logic [31:0] rdata, output bit error);
        int guard;

        // drive the address phase
        @(posedge hclk);
        #(DRIVE);
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        guard = 0;
        while (hreadyout !== 1'b1 && guard < 100) begin
            @(posedge hclk);
            #(DRIVE);
            guard++;
        end

        // drive the data phase and wait out its wait states
        @(posedge hclk);
        #(DRIVE);
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = write ? wdata : 32'h0;
        while (hreadyout !== 1'b1 && guard < 100) begin
            @(posedge hclk);
            #(DRIVE);
            guard++;
        end
        rdata = hrdata;
        error = (hresp !== 1'b0) || (guard >= 100);
        @(posedge hclk);
    endtask

    task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask);
        logic [31:0] value;
        bit          error;
        ahb(1'b0, address, 32'h0, value, error);
        if (error || ((value & mask) !== expected)) begin
            $display("power-up: FAIL %s reads %h%s, expected %h", name, value & mask, error ? " with ERROR" : "",
                     expected);
            failures++;
        end else begin
            $display("power-up: %s reads %h", name, value & mask);
        end
    endtask

    initial begin
        logic [31:0] unused;
        bit          error;
        real         last_release;
        real         rise;

        hsel = 1'b0;
        haddr = 12'h0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'h0;
        core_clk = 1'b0;
        pma_clk = 1'b0;
        hclk = 1'b0;

        // Pick the clock phases and release times
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
        if (state == 0) begin
            state = 1;
        end
        repeat (4) void'(draw());
        core_phase   = CORE_PERIOD * draw();
        pma_phase    = PMA_PERIOD * draw();
        h_phase      = H_PERIOD * draw();
        core_release = 3.5 + 1.0 * draw();
        pma_release  = 20.0 + 20.0 * draw();
        h_release    = 20.0 + 20.0 * draw();
        enable_delay = 200.0 + 200.0 * draw();

        // Assert every reset at time 0 and start the clocks
        $assertoff;
        core_rst_n = 1'b0;
        pma_rst_n = 1'b0;
        hresetn = 1'b0;
        drawn = 1'b1;
        #0.001;
        watching = 1'b1;
        check_ready();
        $display("power-up: seed %0d, core_clk phase %.3f ns, pma_clk %.3f ns, hclk %.3f ns", seed,
                 core_phase, pma_phase, h_phase);
        $display("power-up: release core_rst_n at %.3f ns, pma_rst_n at %.3f ns, hresetn at %.3f ns",
                 core_release, pma_release, h_release);

        // Turn the RTL's assertions on once every domain has taken its reset
        // Until the third edge of each clock the synchronized resets that guard them
        // still hold their random power-up values.
        fork
            begin
                fork
                    repeat (3) @(posedge core_clk);
                    repeat (3) @(posedge pma_clk);
                    repeat (3) @(posedge hclk);
                join
                $asserton;
                $display("power-up: assertions on at %.3f ns", $realtime);
            end
        join_none

        // Release the resets at their own times
        fork
            begin
                #(core_release - 0.001);
                core_rst_n = 1'b1;
            end
            begin
                #(pma_release - 0.001);
                pma_rst_n = 1'b1;
            end
            begin
                #(h_release - 0.001);
                hresetn = 1'b1;
            end
        join
        last_release = $realtime;

        // Expect the resets over and the reset values before the write
        #(enable_delay);
        $display("power-up: writing ENABLE at %.3f ns, %.1f ns after the last release", $realtime,
                 $realtime - last_release);
        expect_register("STATUS", STATUS, 32'h0, 32'h7);
        expect_register("CONTROL before the write", CONTROL, 32'h0, 32'h1);

        // Write ENABLE and wait for grant_ready
        ahb(1'b1, CONTROL, 32'h1, unused, error);
        enable_done = 1'b1;
        enable_time = $realtime;
        if (error) begin
            $display("power-up: FAIL the write of CONTROL got an ERROR response");
            failures++;
        end
        while (grant_ready !== 1'b1 && $realtime - enable_time < ENABLE_LIMIT) begin
            @(grant_ready or posedge core_clk);
        end
        rise = $realtime - enable_time;
        if (grant_ready !== 1'b1 || rise > ENABLE_LIMIT) begin
            $display("power-up: FAIL grant_ready is not 1 within %.2f ns of the write", ENABLE_LIMIT);
            failures++;
        end else begin
            $display("power-up: grant_ready rises %.3f ns after the write (limit %.2f ns)", rise, ENABLE_LIMIT);
        end

        // Read back the control fields
        expect_register("CONTROL", CONTROL, 32'h1, 32'h1);
        expect_register("LEAD_WINDOW", LEAD_WINDOW, 32'd2048, 32'hFFFF);
        expect_register("SP_WORDS", SP_WORDS, 32'd32, 32'hFF);

        // Judge the seed
        if (grant_first >= 0.0) begin
            $display("power-up: FAIL grant_ready rose at %.3f ns with hresetn %0d, %0d grants taken before the write",
                     grant_first, !grant_first_hreset, grant_takes);
            failures++;
        end
        if (mac_first >= 0.0) begin
            $display("power-up: FAIL mac_ready rose at %.3f ns with hresetn %0d, %0d MAC transfers taken before the write",
                     mac_first, !mac_first_hreset, mac_takes);
            failures++;
        end
        if (failures == 0) begin
            $display("POWER-UP SEED %0d PASS", seed);
        end else begin
            $display("POWER-UP SEED %0d FAIL: %0d violations", seed, failures);
        end
        $finish;
    end

    // Give up on a run that does not end
    initial begin
        #(RUN_LIMIT);
        $display("POWER-UP SEED %0d FAIL: no verdict after %.0f ns", seed, RUN_LIMIT);
        $finish;
    end

endmodule

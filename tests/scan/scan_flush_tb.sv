// Scan chain flush

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 16;
    localparam int PREAMBLE = 16;
    localparam int WALK = 32;
    localparam int TAIL = 16;
    localparam int SETTLE_CYCLES = 16;
    localparam int REPORT_LIMIT = 4;

    logic         core_clk = 1'b0;
    logic         pma_clk = 1'b0;
    logic         hclk = 1'b0;
    logic         test_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         pma_rst_n = 1'b0;
    logic         hresetn = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = 16'h0;

    wire  [15:0]  scan_out;
    wire          mac_ready;
    wire  [15:0]  mac_llid;
    wire          grant_ready;
    wire  [31:0]  lane0_data;
    wire  [31:0]  lane1_data;
    wire          lane0_tx_en;
    wire          lane1_tx_en;
    wire  [31:0]  hrdata;
    wire          hreadyout;
    wire          hresp;

    int           chain_length [CHAINS];
    string        chain_clock [CHAINS];
    int           checked [CHAINS];
    int           mismatches [CHAINS];
    int           longest;
    int           shifts;

    // Run the functional clocks at their own periods for the whole test
    always #0.426667 core_clk = ~core_clk;
    always #0.620606 pma_clk = ~pma_clk;
    always #2.0 hclk = ~hclk;

    utx dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .pma_clk        (pma_clk),
        .pma_rst_n      (pma_rst_n),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .test_clk       (test_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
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

    // Bit n of the stream into a chain: 0011 repeated, a one that walks
    // across the chains, then 0011 again with a phase of its own per chain
    function automatic logic stream_bit(input int chain, input int n);
        if (n < PREAMBLE)
            return n[1];
        if (n < PREAMBLE + WALK)
            return (n - PREAMBLE) == chain;
        return logic'(((n + chain) >> 1) & 1);
    endfunction

    function automatic void fail_setup(input string reason);
        $display("SCAN FLUSH FAIL: %s", reason);
        $fatal(1, "scan flush could not start");
    endfunction

    // Read the chain report of the stitch, one flip-flop a line in shift order
    task automatic read_chains(input string path);
        int    file;
        int    line_number;
        int    index;
        string line;
        string clock;
        string name;
        string polarity;

        file = $fopen(path, "r");
        if (file == 0)
            fail_setup($sformatf("cannot open chain report %s", path));
        for (int chain = 0; chain < CHAINS; chain++) begin
            chain_length[chain] = 0;
            chain_clock[chain] = "";
        end

        line_number = 0;
        while ($fgets(line, file) != 0) begin
            line_number++;
            if (line == "\n")
                continue;
            if ($sscanf(line, "%d %s %s", index, clock, name) != 3)
                fail_setup($sformatf("%s:%0d is not 'chain clock instance'", path, line_number));
            if (index < 0 || index >= CHAINS)
                fail_setup($sformatf("%s:%0d names chain %0d", path, line_number, index));
            if (chain_length[index] == 0)
                chain_clock[index] = clock;
            else if (clock != chain_clock[index])
                fail_setup($sformatf("chain %0d mixes %s and %s", index, chain_clock[index], clock));
            chain_length[index]++;
        end
        $fclose(file);

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_length[chain] == 0)
                fail_setup($sformatf("chain %0d has no flip-flops in %s", chain, path));
            if (chain_length[chain] > longest)
                longest = chain_length[chain];
            polarity = chain_length[chain] % 2 ? "inverting" : "not inverting";
            $display("scan flush: chain %2d has %4d flip-flops on %s, %s", chain, chain_length[chain],
                     chain_clock[chain], polarity);
        end
    endtask

    // Compare every scan_out bit whose chain has been filled, after edges edges
    task automatic check_outputs(input int edges);
        int    stream_index;
        logic  expected;

        for (int chain = 0; chain < CHAINS; chain++) begin
            stream_index = edges - chain_length[chain];
            if (stream_index < 0)
                continue;

            // Every stage captures SI and drives the next from QN, so each one inverts
            expected = stream_bit(chain, stream_index) ^ logic'(chain_length[chain] % 2);
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
                mismatches[chain]++;
                if (mismatches[chain] <= REPORT_LIMIT)
                    $display("scan flush: chain %2d mismatch after shift %0d (stream bit %0d): scan_out %b, expected %b",
                             chain, edges, stream_index, scan_out[chain], expected);
            end
            if (stream_index == 0)
                $display("scan flush: chain %2d pattern reaches scan_out after shift %0d", chain, edges);
            if (stream_index == PREAMBLE + WALK - 1)
                $display("scan flush: chain %2d pattern out after shift %0d, %0d mismatches", chain, edges,
                         mismatches[chain]);
        end
    endtask

    initial begin
        string path;
        int    failed;

        $timeformat(-9, 0, " ns", 0);
        if (!$value$plusargs("scan_chains=%s", path))
            fail_setup("no +scan_chains=FILE given");
        read_chains(path);
        shifts = longest + PREAMBLE + WALK + TAIL;
        for (int chain = 0; chain < CHAINS; chain++) begin
            checked[chain] = 0;
            mismatches[chain] = 0;
        end

        // Clear the controllers in func with the resets asserted
        repeat (8) @(posedge hclk);
        core_rst_n = 1'b1;
        pma_rst_n = 1'b1;
        hresetn = 1'b1;
        repeat (8) @(posedge hclk);

        // Enter test mode and let the controllers reach DONE with scan_en low
        test_mode = 1'b1;
        repeat (32) @(posedge hclk);

        // Raise scan_en and hold test_clk low for 16 cycles of the slowest domain
        #1;
        scan_en = 1'b1;
        $display("scan flush: scan_en raised at %t", $time);
        repeat (SETTLE_CYCLES) @(posedge hclk);
        #1;
        $display("scan flush: shifting %0d cycles of test_clk from %t", shifts, $time);

        // Drive scan_in after the falling edge and sample just before the rising edge
        for (int edges = 0; edges < shifts; edges++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stream_bit(chain, edges);
            #4;
            check_outputs(edges);
            #1 test_clk = 1'b1;
            #5 test_clk = 1'b0;
            if (edges % 200 == 199)
                $display("scan flush: %0d of %0d shifts", edges + 1, shifts);
        end
        #4;
        check_outputs(shifts);

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (mismatches[chain] != 0 || checked[chain] != shifts - chain_length[chain] + 1)
                failed++;
            $display("scan flush: chain %2d %4d flip-flops %4d bits checked %4d mismatches %s",
                     chain, chain_length[chain], checked[chain], mismatches[chain],
                     mismatches[chain] == 0 && checked[chain] == shifts - chain_length[chain] + 1 ? "ok" : "FAIL");
        end

        if (failed == 0) begin
            $display("SCAN FLUSH PASS");
            $finish;
        end else begin
            $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
            $fatal(1, "scan flush failed");
        end
    end

    // Stop a run that hangs
    initial begin
        #1ms;
        $display("SCAN FLUSH FAIL: time-out");
        $fatal(1, "scan flush timed out");
    end

endmodule

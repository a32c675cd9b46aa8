// Clock controller and wake testbench

`timescale 1ns/1ps

module occ_tb;

    localparam real CORE_HALF = 0.4265;
    localparam real PMA_HALF  = 0.6205;
    localparam real TEST_HALF = 5.0;
    localparam real SLACK     = 0.002;
    localparam integer TRUNKS = 8;

    reg        core_clk = 1'b0;
    reg        pma_clk = 1'b0;
    reg        test_clk = 1'b0;
    reg        test_mode = 1'b0;
    reg        scan_en = 1'b0;
    reg        core_rst_n = 1'b0;
    reg        pma_rst_n = 1'b0;
    reg  [1:0] grant_active = 2'b00;
    reg  [1:0] chan_busy = 2'b00;
    reg  [1:0] framer_busy = 2'b00;
    reg        enc_need = 1'b0;
    reg        enc_busy = 1'b0;
    reg        table_pending = 1'b0;
    reg        grant_valid = 1'b0;
    reg  [1:0] grant_queued = 2'b00;
    reg        grant_busy = 1'b0;
    reg  [1:0] lane_busy = 2'b00;

    wire       clk_core_aon;
    wire [1:0] clk_ch;
    wire       clk_enc;
    wire       clk_grant;
    wire       clk_pma_aon;
    wire [1:0] clk_lane;
    wire       rst_n_core;
    wire       pma_rst_n_core;
    wire       rst_n_pma;
    wire       core_rst_n_pma;
    wire [1:0] wake_ch;
    wire       wake_enc;
    wire       wake_grant;
    wire [1:0] wake_lane;

    // trunk order: core always-on, channel 0, channel 1, encoder, grant, pma always-on, lane 0, lane 1
    wire [TRUNKS-1:0] trunk = {clk_lane, clk_pma_aon, clk_grant, clk_enc, clk_ch, clk_core_aon};

    integer errors = 0;
    integer rises [0:TRUNKS-1];
    integer bad_width [0:TRUNKS-1];
    real    last_rise [0:TRUNKS-1];
    real    first_rise [0:TRUNKS-1];
    reg     measure = 1'b0;
    integer test_rises = 0;

    always #(CORE_HALF) core_clk = !core_clk;
    always #(PMA_HALF) pma_clk = !pma_clk;

    utx_occ #(
        .TRUNKS(5)
    ) u_occ_core (
        .clk_func (core_clk),
        .clk_test (test_clk),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .wake     ({wake_grant, wake_enc, wake_ch, 1'b1}),
        .clk_trunk({clk_grant, clk_enc, clk_ch, clk_core_aon})
    );

    utx_occ #(
        .TRUNKS(3)
    ) u_occ_pma (
        .clk_func (pma_clk),
        .clk_test (test_clk),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .wake     ({wake_lane, 1'b1}),
        .clk_trunk({clk_lane, clk_pma_aon})
    );

    wire core_domain_rst_n;
    wire pma_domain_rst_n;

    // Wire the synchronizers as the top does
    utx_reset_sync u_core_rst_sync (
        .clk       (clk_core_aon),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_domain_rst_n),
        .sync_rst_n(rst_n_core),
        .released  ()
    );

    utx_reset_sync u_pma_rst_core_sync (
        .clk       (clk_core_aon),
        .arst_n    (pma_domain_rst_n),
        .test_mode (test_mode),
        .rst_n     (),
        .sync_rst_n(pma_rst_n_core),
        .released  ()
    );

    utx_reset_sync u_pma_rst_sync (
        .clk       (clk_pma_aon),
        .arst_n    (pma_rst_n),
        .test_mode (test_mode),
        .rst_n     (pma_domain_rst_n),
        .sync_rst_n(rst_n_pma),
        .released  ()
    );

    utx_reset_sync u_core_rst_pma_sync (
        .clk       (clk_pma_aon),
        .arst_n    (core_domain_rst_n),
        .test_mode (test_mode),
        .rst_n     (),
        .sync_rst_n(core_rst_n_pma),
        .released  ()
    );

    utx_wake u_wake (
        .clk_core       (clk_core_aon),
        .rst_n_core     (rst_n_core),
        .pma_rst_in_core(!pma_rst_n_core),
        .grant_active   (grant_active),
        .chan_busy      (chan_busy),
        .framer_busy    (framer_busy),
        .enc_need       (enc_need),
        .enc_busy       (enc_busy),
        .table_pending  (table_pending),
        .grant_valid    (grant_valid),
        .grant_queued   (grant_queued),
        .grant_busy     (grant_busy),
        .wake_ch        (wake_ch),
        .wake_enc       (wake_enc),
        .wake_grant     (wake_grant),
        .clk_pma        (clk_pma_aon),
        .rst_n_pma      (rst_n_pma),
        .core_rst_in_pma(!core_rst_n_pma),
        .lane_busy      (lane_busy),
        .wake_lane      (wake_lane)
    );

    // Watch every trunk output
    genvar index;
    generate
        for (index = 0; index < TRUNKS; index = index + 1) begin : g_watch
            real half;

            initial half = (index < 5) ? CORE_HALF : PMA_HALF;

            always @(posedge trunk[index]) begin
                if (rises[index] == 0)
                    first_rise[index] = $realtime;
                rises[index] = rises[index] + 1;
                last_rise[index] = $realtime;
            end

            // Check that each capture pulse is a whole functional high phase
            always @(negedge trunk[index]) begin
                if (measure && (($realtime - last_rise[index] > half + SLACK) || ($realtime - last_rise[index] < half - SLACK)))
                    bad_width[index] = bad_width[index] + 1;
            end
        end
    endgenerate

    always @(posedge test_clk) test_rises = test_rises + 1;

    task automatic clear_counts;
        integer i;
        for (i = 0; i < TRUNKS; i = i + 1) begin
            rises[i] = 0;
            bad_width[i] = 0;
        end
        test_rises = 0;
    endtask

    task automatic expect_rises(input integer trunk_index, input integer low, input integer high, input string what);
        if ((rises[trunk_index] < low) || (rises[trunk_index] > high)) begin
            $display("ERROR %s: trunk %0d has %0d rising edges, expected %0d to %0d", what, trunk_index, rises[trunk_index], low, high);
            errors = errors + 1;
        end
    endtask

    task automatic wait_core(input integer cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_pma(input integer cycles);
        repeat (cycles) @(posedge pma_clk);
    endtask

    task automatic shift_pulses(input integer count);
        repeat (count) begin
            #(TEST_HALF) test_clk = 1'b1;
            #(TEST_HALF) test_clk = 1'b0;
        end
    endtask

    // Check one capture: exactly two whole functional pulses on every trunk
    task automatic capture(input string what);
        integer i;
        #(1.0);
        clear_counts();
        measure = 1'b1;
        scan_en = 1'b0;
        wait_pma(40);
        measure = 1'b0;
        for (i = 0; i < TRUNKS; i = i + 1) begin
            expect_rises(i, 2, 2, what);
            if (bad_width[i] != 0) begin
                $display("ERROR %s: trunk %0d has %0d pulses that are not a whole high phase", what, i, bad_width[i]);
                errors = errors + 1;
            end
            if ((rises[i] == 2) && ((last_rise[i] - first_rise[i] > 2.0 * ((i < 5) ? CORE_HALF : PMA_HALF) + SLACK) ||
                                    (last_rise[i] - first_rise[i] < 2.0 * ((i < 5) ? CORE_HALF : PMA_HALF) - SLACK))) begin
                $display("ERROR %s: trunk %0d pulses are %0.3f ns apart, not one period", what, i, last_rise[i] - first_rise[i]);
                errors = errors + 1;
            end
        end
        $display("%s: two whole pulses on every trunk checked", what);
    endtask

    // Check one shift: test_clk pulses only, after a quiet switch
    task automatic shift(input integer count, input string what);
        integer i;
        clear_counts();
        scan_en = 1'b1;
        wait_pma(16);
        for (i = 0; i < TRUNKS; i = i + 1)
            expect_rises(i, 0, 0, {what, " switch to test_clk"});
        shift_pulses(count);
        for (i = 0; i < TRUNKS; i = i + 1)
            expect_rises(i, count, count, what);
        $display("%s: %0d test_clk pulses on every trunk checked", what, count);
    endtask

    initial begin
        integer i;
        clear_counts();

        // Power up with both resets asserted
        $display("reset: gates open");
        wait_pma(6);
        clear_counts();
        wait_pma(8);
        for (i = 0; i < TRUNKS; i = i + 1)
            expect_rises(i, 6, 20, "gates open during reset");

        // Release the resets with nothing to do
        core_rst_n = 1'b1;
        pma_rst_n = 1'b1;
        wait_pma(20);
        clear_counts();
        wait_pma(10);
        expect_rises(0, 12, 16, "idle core always-on trunk");
        expect_rises(1, 0, 0, "idle channel 0");
        expect_rises(2, 0, 0, "idle channel 1");
        expect_rises(3, 0, 0, "idle encoder");
        expect_rises(4, 0, 0, "idle grant trunk");
        expect_rises(5, 10, 10, "idle pma always-on trunk");
        expect_rises(6, 0, 0, "idle lane 0");
        expect_rises(7, 0, 0, "idle lane 1");
        $display("idle: gated trunks stopped");

        // Wake channel 1 and see its lane follow
        @(negedge core_clk) grant_active = 2'b10;
        wait_pma(10);
        clear_counts();
        wait_pma(10);
        expect_rises(1, 0, 0, "channel 1 awake, channel 0");
        expect_rises(2, 12, 16, "channel 1 awake");
        expect_rises(7, 10, 10, "lane 1 follows channel 1");
        expect_rises(6, 0, 0, "lane 0 stays gated");
        @(negedge core_clk) grant_active = 2'b00;

        // Hold a lane four cycles after its last busy cycle
        wait_pma(10);
        @(negedge pma_clk) lane_busy = 2'b01;
        @(negedge pma_clk) lane_busy = 2'b00;
        clear_counts();
        wait_pma(12);
        expect_rises(6, 5, 5, "lane 0 busy one cycle, then held four");
        $display("wake: channel, lane and hold checked");

        // Wake the encoder from each of its sources
        @(negedge core_clk) table_pending = 1'b1;
        wait_core(3);
        clear_counts();
        wait_core(4);
        expect_rises(3, 3, 4, "encoder awake for a table access");
        @(negedge core_clk) table_pending = 1'b0;
        wait_core(4);
        clear_counts();
        wait_core(4);
        expect_rises(3, 0, 0, "encoder asleep again");

        // Wake the grant trunk from each of its sources
        for (i = 0; i < 4; i = i + 1) begin
            @(negedge core_clk);
            grant_valid = (i == 0);
            grant_busy = (i == 1);
            grant_queued = {i == 3, i == 2};
            wait_core(3);
            clear_counts();
            wait_core(4);
            expect_rises(4, 3, 4, "grant trunk awake for its source");
            expect_rises(3, 0, 0, "encoder stays gated while the grant trunk is awake");
            @(negedge core_clk);
            grant_valid = 1'b0;
            grant_busy = 1'b0;
            grant_queued = 2'b00;
            wait_core(4);
            clear_counts();
            wait_core(4);
            expect_rises(4, 0, 0, "grant trunk asleep again");
        end

        // See the grant trunk's first edge two cycles after an offer
        @(negedge core_clk) grant_valid = 1'b1;
        clear_counts();
        wait_core(1);
        #(0.1);
        expect_rises(4, 0, 0, "grant trunk at the edge that registers the offer");
        wait_core(1);
        #(0.1);
        expect_rises(4, 1, 1, "grant trunk at the next edge");
        @(negedge core_clk) grant_valid = 1'b0;
        wait_core(4);
        $display("wake: grant trunk checked");

        // Keep the channel trunks open while the pma reset is seen
        @(negedge pma_clk) pma_rst_n = 1'b0;
        wait_pma(4);
        clear_counts();
        wait_core(8);
        expect_rises(1, 7, 8, "channel 0 open during pma reset");
        expect_rises(2, 7, 8, "channel 1 open during pma reset");
        expect_rises(6, 5, 8, "lane 0 open during pma reset");
        expect_rises(3, 0, 0, "encoder gated during pma reset");
        expect_rises(4, 0, 0, "grant trunk gated during pma reset");
        pma_rst_n = 1'b1;
        wait_pma(10);

        // Keep the lane trunks open while the core reset is seen
        @(negedge core_clk) core_rst_n = 1'b0;
        wait_pma(4);
        clear_counts();
        wait_pma(8);
        expect_rises(6, 7, 8, "lane 0 open during core reset");
        expect_rises(7, 7, 8, "lane 1 open during core reset");
        expect_rises(3, 9, 12, "encoder open during core reset");
        expect_rises(4, 9, 12, "grant trunk open during core reset");
        core_rst_n = 1'b1;
        wait_pma(12);
        $display("resets: gates open checked");

        // Enter test mode; the trunks that run see their last functional edge
        @(negedge pma_clk);
        test_mode = 1'b1;
        scan_en = 1'b1;
        wait_pma(2);
        shift(5, "first shift");
        capture("first capture");
        shift(3, "second shift");
        capture("second capture");
        shift(4, "third shift");

        // Keep the gates closed while the tester stays in capture
        scan_en = 1'b0;
        wait_pma(40);
        clear_counts();
        wait_pma(20);
        for (i = 0; i < TRUNKS; i = i + 1)
            expect_rises(i, 0, 0, "after capture");
        $display("after capture: gates closed");

        if (errors == 0)
            $display("occ_tb: 0 failed");
        else
            $error("occ_tb: %0d failed", errors);
        $finish;
    end

    // Stop a hung run
    initial begin
        #20000;
        $error("occ_tb: watchdog");
        $finish;
    end

endmodule

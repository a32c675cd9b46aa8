// Grant trunk lock-step testbench

`timescale 1ns/1ps

module grant_lockstep_tb;

    localparam int PROGRESS = 500000;
    localparam int SHOWN = 10;

    typedef struct packed {
        logic        grant_ready;
        logic [1:0]  burst_start;
        logic [1:0]  grant_active;
        logic [1:0]  data_valid;
        logic [63:0] data_start;
        logic [31:0] data_llid;
        logic [31:0] data_capacity;
        logic [1:0]  data_open;
        logic [1:0]  data_abort;
        logic        ev_past;
        logic        ev_overlap;
        logic        ev_short;
        logic [1:0]  grant_queued;
        logic        grant_busy;
    } sched_out_t;

    logic        clk = 1'b0;
    logic        core_rst_n;
    logic        cfg_enable = 1'b0;
    logic [15:0] cfg_lead_window = '0;
    logic [7:0]  cfg_sp_words = '0;
    logic [31:0] now = '0;
    logic        time_load = 1'b0;
    logic [31:0] time_value = '0;

    logic        grant_valid = 1'b0;
    logic        grant_channel = 1'b0;
    logic [31:0] grant_start = '0;
    logic [15:0] grant_length = '0;
    logic [15:0] grant_llid = '0;

    logic [1:0]  burst_end = '0;
    logic [1:0]  burst_abort = '0;
    logic [1:0]  discard_owed = '0;
    logic [1:0]  data_done = '0;

    wire         clk_aon;
    wire         clk_grant;
    wire         rst_n;
    wire         wake_grant;

    sched_out_t  gated;
    sched_out_t  reference;

    always #1 clk = ~clk;

    // Gate both trunks as the core clock controller does in functional mode
    utx_clock_gate u_aon_gate (
        .clk   (clk),
        .enable(1'b1),
        .gclk  (clk_aon)
    );

    utx_clock_gate u_grant_gate (
        .clk   (clk),
        .enable(wake_grant),
        .gclk  (clk_grant)
    );

    utx_reset_sync u_rst_sync (
        .clk       (clk_aon),
        .arst_n    (core_rst_n),
        .test_mode (1'b0),
        .rst_n     (),
        .sync_rst_n(rst_n),
        .released  ()
    );

    // Wake the grant trunk from the gated copy
    // The other trunks' inputs are held idle and the pma side shares the core clock.
    utx_wake u_wake (
        .clk_core       (clk_aon),
        .rst_n_core     (rst_n),
        .pma_rst_in_core(1'b0),
        .grant_active   (2'b00),
        .chan_busy      (2'b00),
        .framer_busy    (2'b00),
        .enc_need       (1'b0),
        .enc_busy       (1'b0),
        .table_pending  (1'b0),
        .grant_valid    (grant_valid),
        .grant_queued   (gated.grant_queued),
        .grant_busy     (gated.grant_busy),
        .wake_ch        (),
        .wake_enc       (),
        .wake_grant     (wake_grant),
        .clk_pma        (clk_aon),
        .rst_n_pma      (rst_n),
        .core_rst_in_pma(1'b0),
        .lane_busy      (2'b00),
        .wake_lane      ()
    );

    utx_grant_sched u_gated (
        .clk            (clk_aon),
        .clk_grant      (clk_grant),
        .rst_n          (rst_n),
        .cfg_enable     (cfg_enable),
        .cfg_lead_window(cfg_lead_window),
        .cfg_sp_words   (cfg_sp_words),
        .now            (now),
        .grant_valid    (grant_valid),
        .grant_channel  (grant_channel),
        .grant_start    (grant_start),
        .grant_length   (grant_length),
        .grant_llid     (grant_llid),
        .grant_ready    (gated.grant_ready),
        .burst_start    (gated.burst_start),
        .burst_end      (burst_end),
        .burst_abort    (burst_abort),
        .discard_owed   (discard_owed),
        .grant_active   (gated.grant_active),
        .data_valid     (gated.data_valid),
        .data_start     (gated.data_start),
        .data_llid      (gated.data_llid),
        .data_capacity  (gated.data_capacity),
        .data_open      (gated.data_open),
        .data_abort     (gated.data_abort),
        .data_done      (data_done),
        .ev_past        (gated.ev_past),
        .ev_overlap     (gated.ev_overlap),
        .ev_short       (gated.ev_short),
        .grant_queued   (gated.grant_queued),
        .grant_busy     (gated.grant_busy)
    );

    utx_grant_sched u_reference (
        .clk            (clk_aon),
        .clk_grant      (clk_aon),
        .rst_n          (rst_n),
        .cfg_enable     (cfg_enable),
        .cfg_lead_window(cfg_lead_window),
        .cfg_sp_words   (cfg_sp_words),
        .now            (now),
        .grant_valid    (grant_valid),
        .grant_channel  (grant_channel),
        .grant_start    (grant_start),
        .grant_length   (grant_length),
        .grant_llid     (grant_llid),
        .grant_ready    (reference.grant_ready),
        .burst_start    (reference.burst_start),
        .burst_end      (burst_end),
        .burst_abort    (burst_abort),
        .discard_owed   (discard_owed),
        .grant_active   (reference.grant_active),
        .data_valid     (reference.data_valid),
        .data_start     (reference.data_start),
        .data_llid      (reference.data_llid),
        .data_capacity  (reference.data_capacity),
        .data_open      (reference.data_open),
        .data_abort     (reference.data_abort),
        .data_done      (data_done),
        .ev_past        (reference.ev_past),
        .ev_overlap     (reference.ev_overlap),
        .ev_short       (reference.ev_short),
        .grant_queued   (reference.grant_queued),
        .grant_busy     (reference.grant_busy)
    );

    // Count the local time
    always @(posedge clk_aon) begin
        if (!rst_n)
            now <= '0;
        else if (time_load)
            now <= time_value;
        else
            now <= now + 32'd1;
    end

    // List the outputs that differ
    // The data fields of a channel mean something only while its data_valid is 1.
    function automatic string differing(input sched_out_t a, input sched_out_t b);
        string names = "";
        if (a.grant_ready !== b.grant_ready) names = {names, " grant_ready"};
        if (a.burst_start !== b.burst_start) names = {names, " burst_start"};
        if (a.grant_active !== b.grant_active) names = {names, " grant_active"};
        if (a.data_valid !== b.data_valid) names = {names, " data_valid"};
        if (a.data_open !== b.data_open) names = {names, " data_open"};
        if (a.data_abort !== b.data_abort) names = {names, " data_abort"};
        if (a.ev_past !== b.ev_past) names = {names, " ev_past"};
        if (a.ev_overlap !== b.ev_overlap) names = {names, " ev_overlap"};
        if (a.ev_short !== b.ev_short) names = {names, " ev_short"};
        if (a.grant_queued !== b.grant_queued) names = {names, " grant_queued"};
        if (a.grant_busy !== b.grant_busy) names = {names, " grant_busy"};
        for (int c = 0; c < 2; c++) begin
            if (a.data_valid[c] || b.data_valid[c]) begin
                if (a.data_start[32*c +: 32] !== b.data_start[32*c +: 32])
                    names = {names, $sformatf(" data_start[%0d]", c)};
                if (a.data_llid[16*c +: 16] !== b.data_llid[16*c +: 16])
                    names = {names, $sformatf(" data_llid[%0d]", c)};
                if (a.data_capacity[16*c +: 16] !== b.data_capacity[16*c +: 16])
                    names = {names, $sformatf(" data_capacity[%0d]", c)};
            end
        end
        return names;
    endfunction

    // List the grant trunk registers that a reset has not cleared
    // The gated copy sees the reset only at the edges its forced wake lets through.
    function automatic string uncleared();
        string names = "";
        if ({u_gated.g_channel[0].write_ptr, u_gated.g_channel[0].head_ptr, u_gated.g_channel[0].start_ptr,
             u_gated.g_channel[0].data_ptr, u_gated.g_channel[0].end_ptr} != '0)
            names = {names, " pointers[0]"};
        if ({u_gated.g_channel[1].write_ptr, u_gated.g_channel[1].head_ptr, u_gated.g_channel[1].start_ptr,
             u_gated.g_channel[1].data_ptr, u_gated.g_channel[1].end_ptr} != '0)
            names = {names, " pointers[1]"};
        if (u_gated.g_channel[0].entry_abort != '0) names = {names, " entry_abort[0]"};
        if (u_gated.g_channel[1].entry_abort != '0) names = {names, " entry_abort[1]"};
        if (u_gated.u_capacity.phase != '0) names = {names, " capacity phase"};
        if (u_gated.u_capacity.done != 1'b0) names = {names, " capacity done"};
        return names;
    endfunction

    int  seed = 1;
    int  cycles = 1000000;
    int  cycle = 0;
    int  compared = 0;
    int  differences = 0;
    int  uncleared_resets = 0;
    bit  was_reset = 1'b0;
    int  asleep = 0;
    int  wakeups = 0;
    bit  powered_up = 1'b0;
    bit  comparing = 1'b0;
    bit  grant_ticked = 1'b0;
    bit  was_asleep = 1'b0;
    bit  offer_taken = 1'b0;

    int  offers [5] = '{0, 0, 0, 0, 0};
    int  taken = 0;
    int  offers_asleep = 0;
    int  events_past = 0;
    int  events_overlap = 0;
    int  events_short = 0;
    int  bursts = 0;
    int  aborts = 0;
    int  data_aborts = 0;
    int  full_cycles = 0;
    int  trains = 0;
    int  loads [4] = '{0, 0, 0, 0};
    int  loads_asleep = 0;
    int  loads_queued = 0;
    int  toggles = 0;
    int  resets = 0;
    int  resets_asleep = 0;
    int  resets_busy = 0;
    int  reset_edges = 0;
    int  two_edge_resets = 0;
    int  longest_reset = 0;

    always @(posedge clk_grant) begin
        grant_ticked = 1'b1;
    end

    // Note a grant taken at this edge and count the edges of each reset
    always @(posedge clk_aon) begin
        if (grant_valid && reference.grant_ready)
            offer_taken = 1'b1;
        if (!rst_n) begin
            reset_edges++;
        end else if (reset_edges > 0) begin
            if (reset_edges == 2)
                two_edge_resets++;
            if (reset_edges > longest_reset)
                longest_reset = reset_edges;
            reset_edges = 0;
        end
    end

    // Compare the two copies after every edge
    always @(negedge clk) begin
        string names;
        cycle++;
        if (!grant_ticked) begin
            asleep++;
            was_asleep = 1'b1;
        end else if (was_asleep) begin
            wakeups++;
            was_asleep = 1'b0;
        end
        grant_ticked = 1'b0;

        if (comparing) begin
            compared++;
            names = differing(gated, reference);
            if (names != "") begin
                differences++;
                if (differences <= SHOWN)
                    $display("DIFF cycle %0d, now %h, reset %0d, wake %0d:%s (gated %h, ungated %h)",
                             cycle, now, !rst_n, wake_grant, names, gated, reference);
            end
        end

        if (comparing && rst_n && was_reset) begin
            names = uncleared();
            if (names != "") begin
                uncleared_resets++;
                if (uncleared_resets <= SHOWN)
                    $display("UNCLEARED cycle %0d, first after reset:%s", cycle, names);
            end
        end
        was_reset = !rst_n;

        if (reference.ev_past) events_past++;
        if (reference.ev_overlap) events_overlap++;
        if (reference.ev_short) events_short++;
        bursts += int'(reference.burst_start[0]) + int'(reference.burst_start[1]);
        if (u_reference.queue_has_room != 2'b11) full_cycles++;

        if (cycle % PROGRESS == 0) begin
            $display("cycle %0d: %0d grants taken, %0d bursts, %0d resets, %.1f%% asleep, %0d differences",
                     cycle, taken, bursts, resets, 100.0 * asleep / cycle, differences);
            $fflush();
        end
    end

    // Count data aborts by their rising edge
    logic [1:0] data_abort_seen = '0;
    always @(negedge clk) begin
        for (int c = 0; c < 2; c++)
            if (reference.data_abort[c] && !data_abort_seen[c]) data_aborts++;
        data_abort_seen = reference.data_abort;
    end

    // Assert and release core_rst_n at random points of the cycle
    // A pulse within one cycle gives the synchronizer's shortest reset, two edges.
    function automatic real offset();
        return 0.05 + 0.1 * ($urandom % 20);
    endfunction

    initial begin
        real assert_at;
        real release_at;
        core_rst_n = 1'b1;
        @(negedge clk);
        core_rst_n = 1'b0;
        powered_up = 1'b1;
        repeat (3) @(negedge clk);
        core_rst_n = 1'b1;
        forever begin
            repeat (1 + $urandom % 12000) @(negedge clk);
            assert_at = offset();
            #(assert_at);
            core_rst_n = 1'b0;
            resets++;
            if (!wake_grant) resets_asleep++;
            if (reference.grant_busy || reference.grant_queued != 2'b00) resets_busy++;
            if ($urandom % 2 == 0) begin
                release_at = offset();
                if (release_at > assert_at) begin
                    #(release_at - assert_at);
                end else begin
                    @(negedge clk);
                    #(release_at);
                end
            end else begin
                repeat (1 + $urandom % 40) @(negedge clk);
                #(offset());
            end
            core_rst_n = 1'b1;
        end
    end

    // Offer a grant of one kind
    // 0: near, 1: right after the channel's previous offer, 2: in the past,
    // 3: short, 4: far in the future. A train is a run of back-to-back offers
    // on one channel, which fills its queue.
    logic [31:0] previous_end [2] = '{0, 0};
    int          train_left = 0;

    task automatic offer();
        int kind;
        int pick;
        pick = $urandom % 100;
        kind = (pick < 40) ? 0 : (pick < 60) ? 1 : (pick < 77) ? 2 : (pick < 97) ? 3 : 4;
        if (train_left > 0) begin
            kind = 1;
            train_left--;
        end else begin
            grant_channel = 1'($urandom % 2);
        end
        grant_llid = 16'($urandom);
        grant_length = 16'(60 + $urandom % 200);
        case (kind)
            0: grant_start = now + 32'd16 + $urandom % 300;
            1: grant_start = previous_end[grant_channel] + $urandom % 40;
            2: grant_start = ($urandom % 2 == 0) ? now + $urandom % 18 : now - $urandom % 5000;
            3: begin
                grant_start = now + 32'd16 + $urandom % 300;
                grant_length = 16'($urandom % (64 + 32'(cfg_sp_words)));
            end
            default: grant_start = now + 32'd4096 + $urandom % (1 << 30);
        endcase
        previous_end[grant_channel] = grant_start + 3 * 32'(grant_length);
        grant_valid = 1'b1;
        offers[kind]++;
        if (!wake_grant) offers_asleep++;
    endtask

    // Load the time forward or back, by a little or by far
    task automatic load();
        int kind;
        kind = $urandom % 4;
        case (kind)
            0: time_value = now + 1 + $urandom % 300;
            1: time_value = now + 1024 + $urandom % (1 << 30);
            2: time_value = now - 1 - $urandom % 300;
            default: time_value = now - 1024 - $urandom % (1 << 30);
        endcase
        time_load = 1'b1;
        loads[kind]++;
        if (!wake_grant) loads_asleep++;
        if (reference.grant_queued != 2'b00) loads_queued++;
    endtask

    // Answer burst starts and data grants as the framers and the splitter would
    // An aborted burst leaves discards owed for a while, which hold the queue's entries.
    int burst_left [2] = '{0, 0};
    int owed_left [2] = '{0, 0};

    task automatic respond();
        for (int c = 0; c < 2; c++) begin
            burst_end[c] = 1'b0;
            burst_abort[c] = 1'b0;
            data_done[c] = 1'b0;
            if (reference.burst_start[c])
                burst_left[c] = 1 + $urandom % 40;
            if (burst_left[c] > 0) begin
                burst_left[c]--;
                if (burst_left[c] == 0) begin
                    burst_end[c] = 1'b1;
                    burst_abort[c] = ($urandom % 4) == 0;
                    if (burst_abort[c]) aborts++;
                    if (burst_abort[c]) owed_left[c] = $urandom % 80;
                end
            end else if ($urandom % 500 == 0) begin
                burst_end[c] = 1'b1;
            end
            if (owed_left[c] > 0) owed_left[c]--;
            discard_owed[c] = owed_left[c] > 0;
            if (reference.data_valid[c] && $urandom % 30 == 0)
                data_done[c] = 1'b1;
            else if ($urandom % 400 == 0)
                data_done[c] = 1'b1;
        end
    endtask

    function automatic bit covered(input string what, input int count);
        if (count == 0) begin
            $display("FAIL no %s in this run", what);
            return 1'b0;
        end
        return 1'b1;
    endfunction

    initial begin
        bit complete;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($urandom(seed));
        cfg_lead_window = 16'($urandom % 1024);
        cfg_sp_words = 8'($urandom % 64);
        $display("grant_lockstep_tb: seed %0d, %0d cycles, LEAD_WINDOW %0d, SP_WORDS %0d",
                 seed, cycles, cfg_lead_window, cfg_sp_words);

        // Wait for the first reset to take effect and end
        // The synchronizer's third stage has no clear, so it starts at a random value.
        wait (powered_up);
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        @(negedge clk);
        comparing = 1'b1;
        cfg_enable = 1'b1;

        // Drive random stimulus just after each falling edge
        while (cycle < cycles) begin
            @(negedge clk);
            #0.1;

            if (offer_taken) begin
                grant_valid = 1'b0;
                offer_taken = 1'b0;
                taken++;
            end
            if (!grant_valid && train_left == 0 && $urandom % 20000 == 0) begin
                train_left = 4 + $urandom % 3;
                trains++;
                previous_end[grant_channel] = now + 32'd200 + $urandom % 300;
            end
            if (!grant_valid && (train_left > 0 || $urandom % 250 == 0))
                offer();

            time_load = 1'b0;
            if ($urandom % 400 == 0)
                load();

            respond();

            if (cfg_enable ? ($urandom % 4000 == 0) : ($urandom % 300 == 0)) begin
                cfg_enable = !cfg_enable;
                toggles++;
            end
        end

        // Report the figures and the cases reached
        $display("grant_lockstep_tb: seed %0d, %0d cycles, %0d compared, %0d asleep (%.1f%%), %0d wake-ups, %0d differences",
                 seed, cycle, compared, asleep, 100.0 * asleep / cycle, wakeups, differences);
        $display("  offers: %0d near, %0d back-to-back, %0d past, %0d short, %0d far; %0d trains, %0d while asleep, %0d taken",
                 offers[0], offers[1], offers[2], offers[3], offers[4], trains, offers_asleep, taken);
        $display("  verdicts: %0d past, %0d overlap, %0d short; %0d bursts, %0d aborts, %0d data aborts, %0d cycles with a full queue",
                 events_past, events_overlap, events_short, bursts, aborts, data_aborts, full_cycles);
        $display("  time loads: %0d near forward, %0d far forward, %0d near back, %0d far back; %0d while asleep, %0d while queued",
                 loads[0], loads[1], loads[2], loads[3], loads_asleep, loads_queued);
        $display("  ENABLE toggles %0d; resets %0d, %0d while asleep, %0d while busy, %0d of two edges, longest %0d edges, %0d not cleared",
                 toggles, resets, resets_asleep, resets_busy, two_edge_resets, longest_reset, uncleared_resets);

        complete = 1'b1;
        complete &= covered("near offer", offers[0]);
        complete &= covered("back-to-back offer", offers[1]);
        complete &= covered("past offer", offers[2]);
        complete &= covered("short offer", offers[3]);
        complete &= covered("far offer", offers[4]);
        complete &= covered("train of offers", trains);
        complete &= covered("offer while asleep", offers_asleep);
        complete &= covered("past verdict", events_past);
        complete &= covered("overlap verdict", events_overlap);
        complete &= covered("short verdict", events_short);
        complete &= covered("burst", bursts);
        complete &= covered("data abort", data_aborts);
        complete &= covered("full queue", full_cycles);
        complete &= covered("forward time load", loads[0] + loads[1]);
        complete &= covered("backward time load", loads[2] + loads[3]);
        complete &= covered("time load while asleep", loads_asleep);
        complete &= covered("time load while queued", loads_queued);
        complete &= covered("ENABLE toggle", toggles);
        complete &= covered("reset while asleep", resets_asleep);
        complete &= covered("reset while busy", resets_busy);
        complete &= covered("two-edge reset", two_edge_resets);
        complete &= covered("cycle asleep", asleep);

        if (differences == 0 && uncleared_resets == 0 && complete) begin
            $display("PASS");
        end else begin
            $display("FAIL");
            $fatal(1, "grant_lockstep_tb: %0d differences, %0d resets not cleared", differences, uncleared_resets);
        end
        $finish;
    end

endmodule

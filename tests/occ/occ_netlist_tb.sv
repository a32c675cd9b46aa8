// Clock controller netlist testbench

`timescale 1ns/1ps

module occ_netlist_tb;

    // Periods in ns, each edge on the 1 ps grid
    localparam real CORE_HIGH = 0.427;
    localparam real CORE_LOW = 0.426;
    localparam real PMA_HIGH = 0.621;
    localparam real PMA_LOW = 0.620;
    localparam real HCLK_HALF = 2.0;
    localparam real TEST_HALF = 5.0;
    localparam real TEST_PERIOD = 2.0 * TEST_HALF;

    // A full pulse has its high phase within 45% to 55% of the period and at least 45% low on
    // both sides. Any high or low phase shorter than 45% of the shorter period counts as a glitch.
    localparam real FULL_LOW = 0.45;
    localparam real FULL_HIGH = 0.55;

    // The specification's tester rule: test_clk low for 64 ns after each scan_en edge
    localparam real TESTER_HOLD = 64.0;
    localparam integer SHIFT_PULSES = 6;
    localparam integer CAPTURES = 5;

    localparam integer FUNC = 0;
    localparam integer ENTER = 1;
    localparam integer HOLD = 2;
    localparam integer SHIFT = 3;
    localparam integer CAPTURE = 4;
    localparam integer EXIT = 5;

    // Probe kinds, as the probe table numbers them: mux output, trunk gate output, register clock pin
    localparam integer MUX = 0;

    reg core_clk = 1'b0;
    reg pma_clk = 1'b0;
    reg hclk = 1'b0;
    reg test_clk = 1'b0;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg core_rst_n = 1'b0;
    reg pma_rst_n = 1'b0;
    reg hresetn = 1'b0;

    wire [15:0] scan_out;
    wire        mac_ready;
    wire [15:0] mac_llid;
    wire        grant_ready;
    wire [31:0] lane0_data;
    wire [31:0] lane1_data;
    wire        lane0_tx_en;
    wire        lane1_tx_en;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;

    // Run the functional clocks free and out of phase
    initial begin
        #0.100;
        forever begin
            core_clk = 1'b1;
            #(CORE_HIGH);
            core_clk = 1'b0;
            #(CORE_LOW);
        end
    end

    initial begin
        #0.311;
        forever begin
            pma_clk = 1'b1;
            #(PMA_HIGH);
            pma_clk = 1'b0;
            #(PMA_LOW);
        end
    end

    initial begin
        #1.071;
        forever begin
            hclk = 1'b1;
            #(HCLK_HALF);
            hclk = 1'b0;
            #(HCLK_HALF);
        end
    end

    // Hold every data input low
    utx dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .pma_clk       (pma_clk),
        .pma_rst_n     (pma_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .test_clk      (test_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (16'd0),
        .scan_out      (scan_out),
        .mac_valid     (1'b0),
        .mac_data      (132'd0),
        .mac_ready     (mac_ready),
        .mac_llid      (mac_llid),
        .mac_time_load (1'b0),
        .mac_time_value(32'd0),
        .grant_valid   (1'b0),
        .grant_channel (1'b0),
        .grant_start   (32'd0),
        .grant_length  (16'd0),
        .grant_llid    (16'd0),
        .grant_ready   (grant_ready),
        .lane0_data    (lane0_data),
        .lane1_data    (lane1_data),
        .lane0_tx_en   (lane0_tx_en),
        .lane1_tx_en   (lane1_tx_en),
        .hsel          (1'b0),
        .haddr         (12'd0),
        .htrans        (2'd0),
        .hwrite        (1'b0),
        .hsize         (3'd2),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp)
    );

    // Probes found in the netlist by name
    `include "occ_probes.svh"

    string domain_name [0:2] = '{"u_occ_core", "u_occ_pma", "u_occ_h"};
    real   domain_period [0:2] = '{CORE_HIGH + CORE_LOW, PMA_HIGH + PMA_LOW, 2.0 * HCLK_HALF};

    integer errors = 0;
    integer checks = 0;
    reg     checking = 1'b0;
    integer window_kind = FUNC;
    string  window_label = "reset";
    real    window_start = 0.0;

    // Per probe: last edges, and what the current window saw
    real    last_rise [0:PROBES-1];
    real    last_fall [0:PROBES-1];
    reg     had_rise [0:PROBES-1];
    reg     had_fall [0:PROBES-1];
    integer rises [0:PROBES-1];
    real    pulse_rise [0:PROBES-1][0:3];
    real    pulse_high [0:PROBES-1][0:3];
    real    pulse_low_before [0:PROBES-1][0:3];
    real    shortest_high [0:PROBES-1];
    real    shortest_low [0:PROBES-1];
    real    longest_high [0:PROBES-1];
    integer glitches [0:PROBES-1];
    integer func_rises [0:2];

    always @(posedge core_clk) func_rises[0] = func_rises[0] + 1;
    always @(posedge pma_clk) func_rises[1] = func_rises[1] + 1;
    always @(posedge hclk) func_rises[2] = func_rises[2] + 1;

    function automatic real glitch_limit(input integer probe);
        real period;
        period = domain_period[probe_domain[probe]];
        if (TEST_PERIOD < period)
            period = TEST_PERIOD;
        return FULL_LOW * period;
    endfunction

    task automatic fail(input string message);
        errors = errors + 1;
        $display("FAIL %s", message);
    endtask

    // Record one phase and flag it when it is a glitch
    task automatic phase_seen(input integer probe, input bit high, input real width);
        if (high) begin
            if (width < shortest_high[probe])
                shortest_high[probe] = width;
            if (width > longest_high[probe])
                longest_high[probe] = width;
        end else if (width < shortest_low[probe]) begin
            shortest_low[probe] = width;
        end
        if (checking && (probe_kind[probe] != MUX) && (width < glitch_limit(probe))) begin
            glitches[probe] = glitches[probe] + 1;
            fail($sformatf("%s: %s: glitch, %s phase of %0.3f ns at %0.3f ns (limit %0.3f ns)",
                           window_label, probe_name[probe], high ? "high" : "low", width, $realtime,
                           glitch_limit(probe)));
        end
    endtask

    // Watch every probe
    genvar index;
    generate
        for (index = 0; index < PROBES; index = index + 1) begin : g_probe
            wire level = probe_raw[index] ^ probe_inverted[index];

            initial begin
                had_rise[index] = 1'b0;
                had_fall[index] = 1'b0;
            end

            always @(level) begin
                if (level === 1'b1) begin
                    if (had_fall[index])
                        phase_seen(index, 1'b0, $realtime - last_fall[index]);
                    if (rises[index] < 4) begin
                        pulse_rise[index][rises[index]] = $realtime;
                        pulse_low_before[index][rises[index]] = had_fall[index] ? $realtime - last_fall[index] : 1.0e9;
                        pulse_high[index][rises[index]] = -1.0;
                    end
                    rises[index] = rises[index] + 1;
                    last_rise[index] = $realtime;
                    had_rise[index] = 1'b1;
                end else if (level === 1'b0) begin
                    if (had_rise[index]) begin
                        phase_seen(index, 1'b1, $realtime - last_rise[index]);
                        if ((rises[index] >= 1) && (rises[index] <= 4) && (last_rise[index] >= window_start))
                            pulse_high[index][rises[index] - 1] = $realtime - last_rise[index];
                    end
                    last_fall[index] = $realtime;
                    had_fall[index] = 1'b1;
                end else if (checking && (probe_kind[index] != MUX)) begin
                    fail($sformatf("%s: %s: unknown level at %0.3f ns", window_label, probe_name[index], $realtime));
                end
            end
        end
    endgenerate

    task automatic open_window(input integer kind, input string label);
        integer probe;
        integer domain;
        window_kind = kind;
        window_label = label;
        window_start = $realtime;
        for (probe = 0; probe < PROBES; probe = probe + 1) begin
            rises[probe] = 0;
            glitches[probe] = 0;
            shortest_high[probe] = 1.0e9;
            shortest_low[probe] = 1.0e9;
            longest_high[probe] = 0.0;
        end
        for (domain = 0; domain < 3; domain = domain + 1)
            func_rises[domain] = 0;
        $display("%0.3f ns: %s", $realtime, label);
    endtask

    function automatic string phase_text(input real width);
        if (width > 1.0e8)
            return "none";
        return $sformatf("%0.3f ns", width);
    endfunction

    // Check one capture pulse train: exactly two full functional pulses
    task automatic check_capture(input integer probe);
        real period;
        real low_after;
        string verdict;
        string pulses;
        string spacing;
        integer pulse;
        integer errors_before;
        period = domain_period[probe_domain[probe]];
        errors_before = errors;
        checks = checks + 1;
        if (rises[probe] != 2)
            fail($sformatf("%s: %s: %0d pulses, expected 2", window_label, probe_name[probe], rises[probe]));
        pulses = "";
        for (pulse = 0; (pulse < rises[probe]) && (pulse < 4); pulse = pulse + 1) begin
            pulses = {pulses, $sformatf(" [high %0.3f, low before %s]", pulse_high[probe][pulse],
                                        phase_text(pulse_low_before[probe][pulse]))};
            if ((pulse_high[probe][pulse] < FULL_LOW * period) || (pulse_high[probe][pulse] > FULL_HIGH * period))
                fail($sformatf("%s: %s: pulse %0d high for %0.3f ns, outside %0.3f to %0.3f ns", window_label,
                               probe_name[probe], pulse + 1, pulse_high[probe][pulse], FULL_LOW * period,
                               FULL_HIGH * period));
            if (pulse_low_before[probe][pulse] < FULL_LOW * period)
                fail($sformatf("%s: %s: pulse %0d follows a low phase of %0.3f ns, under %0.3f ns", window_label,
                               probe_name[probe], pulse + 1, pulse_low_before[probe][pulse], FULL_LOW * period));
        end
        low_after = $realtime - last_fall[probe];
        if ((rises[probe] >= 1) && ((last_fall[probe] < last_rise[probe]) || (low_after < FULL_LOW * period)))
            fail($sformatf("%s: %s: last pulse not followed by a low phase of %0.3f ns", window_label,
                           probe_name[probe], FULL_LOW * period));
        verdict = (errors == errors_before) ? "ok" : "FAILED";
        spacing = "-";
        if (rises[probe] >= 2)
            spacing = $sformatf("%0.3f ns", pulse_rise[probe][1] - pulse_rise[probe][0]);
        $display("  %s: %s: %0d pulses, period %0.3f ns%s, rise to rise %s: %s", window_label, probe_name[probe],
                 rises[probe], period, pulses, spacing, verdict);
    endtask

    // Check one window for every probe
    task automatic close_window();
        integer probe;
        integer errors_before;
        string verdict;
        for (probe = 0; probe < PROBES; probe = probe + 1) begin
            errors_before = errors;
            if (checking && (probe_kind[probe] != MUX) && ((probe_raw[probe] !== 1'b0) && (probe_raw[probe] !== 1'b1)))
                fail($sformatf("%s: %s: unknown level at the end of the window", window_label, probe_name[probe]));
            if (probe_kind[probe] == MUX) begin
                if (window_kind != SHIFT && window_kind != FUNC)
                    $display("  %s: %s: %0d rises, shortest high %s, shortest low %s (not checked)", window_label,
                             probe_name[probe], rises[probe], phase_text(shortest_high[probe]),
                             phase_text(shortest_low[probe]));
                continue;
            end
            case (window_kind)
                CAPTURE: begin
                    check_capture(probe);
                    continue;
                end
                FUNC: begin
                    // The always-on trunk passes every functional edge
                    if (probe_trunk[probe] == 0) begin
                        checks = checks + 1;
                        if ((rises[probe] < func_rises[probe_domain[probe]] - 1) ||
                            (rises[probe] > func_rises[probe_domain[probe]] + 1))
                            fail($sformatf("%s: %s: %0d pulses against %0d functional clock edges", window_label,
                                           probe_name[probe], rises[probe], func_rises[probe_domain[probe]]));
                    end
                end
                ENTER: begin
                    // Only the functional edge that samples test_mode may still pass
                    checks = checks + 1;
                    if (rises[probe] > 1)
                        fail($sformatf("%s: %s: %0d functional pulses after test_mode rose, at most 1 allowed",
                                       window_label, probe_name[probe], rises[probe]));
                end
                HOLD: begin
                    // No functional pulse once scan_en has risen
                    checks = checks + 1;
                    if (rises[probe] != 0)
                        fail($sformatf("%s: %s: %0d pulses while test_clk is held low", window_label,
                                       probe_name[probe], rises[probe]));
                end
                SHIFT: begin
                    // test_clk pulses alone
                    checks = checks + 1;
                    if (rises[probe] != SHIFT_PULSES)
                        fail($sformatf("%s: %s: %0d pulses for %0d test_clk pulses", window_label, probe_name[probe],
                                       rises[probe], SHIFT_PULSES));
                    if ((rises[probe] > 0) && ((shortest_high[probe] < FULL_LOW * TEST_PERIOD) ||
                                               (longest_high[probe] > FULL_HIGH * TEST_PERIOD)))
                        fail($sformatf("%s: %s: high phases of %0.3f to %0.3f ns, not those of test_clk",
                                       window_label, probe_name[probe], shortest_high[probe], longest_high[probe]));
                end
                default: begin
                end
            endcase
            checks = checks + 1;
            verdict = (errors == errors_before) ? "ok" : "FAILED";
            $display("  %s: %s: %0d pulses, shortest high %s, shortest low %s, %0d glitches: %s", window_label,
                     probe_name[probe], rises[probe], phase_text(shortest_high[probe]),
                     phase_text(shortest_low[probe]), glitches[probe], verdict);
        end
    endtask

    // Pulse test_clk as the tester does in shift
    task automatic shift_pulses(input integer count);
        repeat (count) begin
            test_clk = 1'b1;
            #(TEST_HALF);
            test_clk = 1'b0;
            #(TEST_HALF);
        end
    endtask

    initial begin
        integer capture;
        integer probe;
        integer domain;
        for (probe = 0; probe < PROBES; probe = probe + 1)
            rises[probe] = 0;
        for (domain = 0; domain < 3; domain = domain + 1)
            func_rises[domain] = 0;
        $display("rule: full pulse = high %0.0f%% to %0.0f%% of the functional period, low at least %0.0f%% on both sides",
                 100.0 * FULL_LOW, 100.0 * FULL_HIGH, 100.0 * FULL_LOW);
        $display("rule: glitch = any high or low phase under %0.0f%% of the shorter of the functional and test_clk periods",
                 100.0 * FULL_LOW);
        for (domain = 0; domain < 3; domain = domain + 1)
            $display("rule: %s period %0.3f ns, full pulse high %0.3f to %0.3f ns, glitch under %0.3f ns",
                     domain_name[domain], domain_period[domain], FULL_LOW * domain_period[domain],
                     FULL_HIGH * domain_period[domain], FULL_LOW * domain_period[domain]);

        // Reset in func, then release
        #40.3;
        core_rst_n = 1'b1;
        pma_rst_n = 1'b1;
        hresetn = 1'b1;
        #60.0;
        checking = 1'b1;
        open_window(FUNC, "func before test");
        #100.0;
        close_window();

        // Enter test mode ready to shift
        open_window(ENTER, "switch to test_clk on entry");
        test_mode = 1'b1;
        scan_en = 1'b1;
        #(TESTER_HOLD);
        close_window();

        // Shift and capture, moving the scan_en edges against the functional clocks
        for (capture = 1; capture <= CAPTURES; capture = capture + 1) begin
            if (capture > 1) begin
                open_window(HOLD, $sformatf("switch to test_clk after capture %0d", capture - 1));
                scan_en = 1'b1;
                #(TESTER_HOLD);
                close_window();
            end
            open_window(SHIFT, $sformatf("shift %0d", capture));

            // Reset through the last capture, so the wake registers hold a known value on exit
            if (capture == CAPTURES) begin
                core_rst_n = 1'b0;
                pma_rst_n = 1'b0;
                hresetn = 1'b0;
            end
            shift_pulses(SHIFT_PULSES);
            #(TEST_HALF + 0.291 * capture);
            close_window();
            open_window(CAPTURE, $sformatf("capture %0d", capture));
            scan_en = 1'b0;
            #(TESTER_HOLD);
            close_window();
        end

        // Leave test mode after the last capture
        open_window(EXIT, "switch to func on exit");
        test_mode = 1'b0;
        #(TESTER_HOLD);
        core_rst_n = 1'b1;
        pma_rst_n = 1'b1;
        hresetn = 1'b1;
        #40.0;
        close_window();
        open_window(FUNC, "func after test");
        #100.0;
        close_window();

        if (errors == 0) begin
            $display("OCC SIM PASS: %0d checks on %0d probes, %0d captures", checks, PROBES, CAPTURES);
            $finish;
        end else begin
            $display("OCC SIM FAIL: %0d errors in %0d checks", errors, checks);
            $fatal(1, "clock controller netlist simulation failed");
        end
    end

endmodule

// Lane group unit testbench

`timescale 1ps/1ps

module lane_tb;

    localparam int MAX_CODEWORDS = 64;
    localparam longint NEVER = 64'd1 << 40;
    localparam real LATENCY_LIMIT_NS = 16.0;

    localparam logic [63:0] SYNC_WORD = 64'h3C3C_A5A5_C3C3_5A5A;
    localparam logic [63:0] BURST_DELIMITER = 64'hB32D_9A1E_C4F7_0E85;
    localparam logic [63:0] END_DELIMITER = 64'h4CD2_65E1_3B08_F17A;

    localparam int MODE_WHOLE = 0;
    localparam int MODE_PREFIX = 1;

    localparam int FATE_WAITING = 0;
    localparam int FATE_SENDING = 1;
    localparam int FATE_SENT = 2;
    localparam int FATE_DISCARDED = 3;
    localparam int FATE_CUT = 4;
    localparam int FATE_ABANDONED = 5;

    // Clocks and resets
    logic clk_core = 1'b0;
    logic clk_pma = 1'b0;
    logic pma_run = 1'b1;
    logic core_rst_n = 1'b1;
    logic pma_rst_n = 1'b1;

    initial begin
        forever begin
            #427 clk_core = 1'b1;
            #426 clk_core = 1'b0;
        end
    end

    // Start the lane clock at a random phase to the core clock
    int pma_phase;

    initial begin
        pma_phase = 100 + $urandom % 1241;
        repeat (pma_phase)
            #1;
        forever begin
            #620;
            if (pma_run)
                clk_pma = 1'b1;
            #621 clk_pma = 1'b0;
        end
    end

    wire rst_n_core;
    wire rst_n_pma;
    wire pma_rst_n_in_core;
    wire core_rst_n_in_pma;
    wire pma_rst_in_core = !pma_rst_n_in_core;
    wire core_rst_in_pma = !core_rst_n_in_pma;

    wire core_domain_rst_n;
    wire pma_domain_rst_n;

    // Wire the synchronizers as the top does
    utx_reset_sync u_core_reset (.clk(clk_core), .arst_n(core_rst_n), .test_mode(1'b0), .rst_n(core_domain_rst_n), .sync_rst_n(rst_n_core), .released());
    utx_reset_sync u_pma_reset (.clk(clk_pma), .arst_n(pma_rst_n), .test_mode(1'b0), .rst_n(pma_domain_rst_n), .sync_rst_n(rst_n_pma), .released());
    utx_reset_sync u_pma_in_core (.clk(clk_core), .arst_n(pma_domain_rst_n), .test_mode(1'b0), .rst_n(), .sync_rst_n(pma_rst_n_in_core), .released());
    utx_reset_sync u_core_in_pma (.clk(clk_pma), .arst_n(core_domain_rst_n), .test_mode(1'b0), .rst_n(), .sync_rst_n(core_rst_n_in_pma), .released());

    // Device under test, channel 1
    logic [7:0]   cfg_sp_words = 8'd32;
    logic         burst_start = 1'b0;
    wire          burst_end;
    wire          burst_abort;
    logic         tx_valid = 1'b0;
    logic         tx_buffer = 1'b0;
    logic [5:0]   tx_columns = 6'd0;
    logic         tx_last = 1'b0;
    wire          tx_start;
    wire  [5:0]   tx_column_read;
    wire          tx_info_done;
    wire          tx_parity_done;
    wire          fr_rd;
    wire          fr_rd_buffer;
    wire  [5:0]   fr_rd_column;
    logic [255:0] fr_rd_data = '0;
    wire          acc_req;
    wire  [1:0]   acc_slot;
    wire  [3:0]   acc_row;
    logic         grant_enable = 1'b1;
    logic         grant_hold = 1'b0;
    wire          acc_grant = acc_req && grant_enable && !grant_hold;
    logic [255:0] acc_rdata = '0;
    logic [11:0]  slot_touched_a = '0;
    logic [11:0]  slot_touched_b = '0;
    wire          busy;
    wire          ev_late;
    wire          ev_abort;
    wire          ev_codeword;
    wire          ev_underrun;
    wire  [31:0]  lane_data;
    wire          lane_tx_en;
    wire          lane_busy;

    utx_lane_path #(
        .CHANNEL(1)
    ) dut (
        .clk_core(clk_core),
        .rst_n_core(rst_n_core),
        .pma_rst_in_core(pma_rst_in_core),
        .cfg_sp_words(cfg_sp_words),
        .burst_start(burst_start),
        .burst_end(burst_end),
        .burst_abort(burst_abort),
        .tx_valid(tx_valid),
        .tx_buffer(tx_buffer),
        .tx_columns(tx_columns),
        .tx_last(tx_last),
        .tx_start(tx_start),
        .tx_column_read(tx_column_read),
        .tx_info_done(tx_info_done),
        .tx_parity_done(tx_parity_done),
        .fr_rd(fr_rd),
        .fr_rd_buffer(fr_rd_buffer),
        .fr_rd_column(fr_rd_column),
        .fr_rd_data(fr_rd_data),
        .acc_req(acc_req),
        .acc_slot(acc_slot),
        .acc_row(acc_row),
        .acc_grant(acc_grant),
        .acc_rdata(acc_rdata),
        .slot_touched_a(slot_touched_a),
        .slot_touched_b(slot_touched_b),
        .busy(busy),
        .ev_late(ev_late),
        .ev_abort(ev_abort),
        .ev_codeword(ev_codeword),
        .ev_underrun(ev_underrun),
        .clk_pma(clk_pma),
        .rst_n_pma(rst_n_pma),
        .arst_n_pma(pma_domain_rst_n),
        .core_rst_in_pma(core_rst_in_pma),
        .lane_data(lane_data),
        .lane_tx_en(lane_tx_en),
        .lane_busy(lane_busy)
    );

    // Error bookkeeping
    int errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 30)
            $display("ERROR at %0t ps: %s", $time, message);
    endtask

    // Codewords offered by the buffer control stand-in
    int           codeword_count = 0;
    int           head = 0;
    int           order = 0;
    int           cw_columns [MAX_CODEWORDS];
    logic         cw_last [MAX_CODEWORDS];
    logic         cw_buffer [MAX_CODEWORDS];
    longint       cw_ready [MAX_CODEWORDS];
    logic [11:0]  cw_touched [MAX_CODEWORDS];
    int           cw_expect [MAX_CODEWORDS];
    int           cw_fate [MAX_CODEWORDS];
    logic [255:0] cw_column_data [MAX_CODEWORDS][57];
    logic [255:0] cw_row_data [MAX_CODEWORDS][12];

    longint cycle = 0;
    logic   allow_cut = 1'b0;
    logic   always_stale = 1'b0;
    int     stale_cycles = 0;

    function automatic logic [255:0] random_row();
        logic [255:0] value;
        for (int i = 0; i < 8; i++)
            value[32 * i +: 32] = $urandom;
        return value;
    endfunction

    function automatic logic [11:0] random_touched();
        return 12'($urandom);
    endfunction

    function automatic int new_codeword(input int columns, input logic last, input longint ready,
                                        input logic [11:0] touched, input int expect_fate);
        int index;
        index = codeword_count;
        codeword_count = codeword_count + 1;
        cw_columns[index] = columns;
        cw_last[index] = last;
        cw_buffer[index] = order[0];
        order = order + 1;
        cw_ready[index] = ready;
        cw_touched[index] = touched;
        cw_expect[index] = expect_fate;
        cw_fate[index] = FATE_WAITING;
        for (int c = 0; c < 57; c++)
            cw_column_data[index][c] = random_row();
        for (int r = 0; r < 12; r++)
            cw_row_data[index][r] = random_row();
        return index;
    endfunction

    // Buffer control stand-in: send sides, staging and accumulator responders
    int   send_codeword = -1;
    int   send_state = 0;
    int   next_column = 0;
    int   next_row = 1;

    task automatic serve_reads();
        if (fr_rd && rst_n_core) begin
            if (send_codeword < 0 || send_state != 1)
                fail("staging read outside INFO");
            else begin
                if (fr_rd_buffer != cw_buffer[send_codeword])
                    fail("staging read of the wrong buffer");
                if (fr_rd_column != next_column[5:0])
                    fail($sformatf("staging read of column %0d, expected %0d", fr_rd_column, next_column));
                if (int'(fr_rd_column) >= cw_columns[send_codeword])
                    fail("staging read beyond m");
                fr_rd_data <= cw_column_data[send_codeword][fr_rd_column];
                next_column = next_column + 1;
            end
        end else begin
            fr_rd_data <= random_row();
        end

        if (acc_req && acc_grant && rst_n_core) begin
            if (send_codeword < 0 || send_state != 2)
                fail("accumulator read outside PARITY");
            else begin
                if (acc_slot != {1'b1, cw_buffer[send_codeword]})
                    fail("accumulator read of the wrong slot");
                if (!cw_touched[send_codeword][acc_row])
                    fail($sformatf("accumulator read of untouched row %0d", acc_row));
                if (acc_row < next_row[3:0])
                    fail("accumulator rows out of order");
                for (int r = next_row; r < acc_row; r++)
                    if (cw_touched[send_codeword][r])
                        fail($sformatf("touched row %0d skipped", r));
                next_row = int'(acc_row) + 1;
                acc_rdata <= cw_row_data[send_codeword][acc_row];
            end
        end else begin
            acc_rdata <= random_row();
        end
    endtask

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        grant_enable <= ($urandom % 4) != 0;

        if (!rst_n_core) begin
            for (int i = head; i < codeword_count; i++)
                cw_fate[i] = FATE_ABANDONED;
            if (send_codeword >= 0)
                cw_fate[send_codeword] = FATE_ABANDONED;
            head = codeword_count;
            order = 0;
            send_codeword = -1;
            send_state = 0;
            tx_valid <= 1'b0;
            serve_reads();
        end else begin
            if (tx_start && tx_parity_done) begin
                if (!tx_info_done)
                    fail("discard without tx_info_done");
                if (head >= codeword_count)
                    fail("discard with no codeword offered");
                else begin
                    cw_fate[head] = FATE_DISCARDED;
                    head = head + 1;
                end
                serve_reads();
            end else begin
                if (tx_start) begin
                    if (head >= codeword_count)
                        fail("tx_start with no codeword offered");
                    else if (send_codeword >= 0)
                        fail("tx_start while a codeword is being sent");
                    else begin
                        send_codeword = head;
                        send_state = 1;
                        next_column = 0;
                        next_row = 1;
                        cw_fate[head] = FATE_SENDING;
                        head = head + 1;
                    end
                end
                if (tx_info_done) begin
                    if (send_codeword < 0 || send_state != 1)
                        fail("tx_info_done outside INFO");
                    else begin
                        if (!allow_cut && (next_column != cw_columns[send_codeword]
                                           || tx_column_read != cw_columns[send_codeword][5:0]))
                            fail($sformatf("tx_info_done after %0d columns (count %0d) of %0d", next_column,
                                           tx_column_read, cw_columns[send_codeword]));
                        send_state = 2;
                    end
                end
                serve_reads();
                if (tx_parity_done) begin
                    if (send_codeword < 0 || send_state != 2)
                        fail("tx_parity_done outside PARITY");
                    else begin
                        if (next_column == cw_columns[send_codeword] && (cw_touched[send_codeword] >> next_row) == 0)
                            cw_fate[send_codeword] = FATE_SENT;
                        else if (allow_cut)
                            cw_fate[send_codeword] = FATE_CUT;
                        else
                            fail("tx_parity_done before every touched row was read");
                        if (cw_buffer[send_codeword])
                            slot_touched_b <= random_touched();
                        else
                            slot_touched_a <= random_touched();
                        send_codeword = -1;
                        send_state = 0;
                    end
                end
            end

            // Offer the next codeword once it is encoded. After a tx_start, the
            // taken codeword may stay on tx_valid for one more cycle, as the
            // framer allows.
            if (tx_start && (always_stale || $urandom % 2 == 0)) begin
                stale_cycles = stale_cycles + 1;
            end else if (head < codeword_count && cycle + 1 >= cw_ready[head]) begin
                tx_valid <= 1'b1;
                tx_buffer <= cw_buffer[head];
                tx_columns <= cw_columns[head][5:0];
                tx_last <= cw_last[head];
                if (cw_buffer[head])
                    slot_touched_b <= cw_touched[head];
                else
                    slot_touched_a <= cw_touched[head];
            end else begin
                tx_valid <= 1'b0;
                tx_buffer <= 1'($urandom);
                tx_columns <= 6'($urandom);
                tx_last <= 1'($urandom);
            end
        end
    end

    // Expected lane words, built bit by bit from the sequence definition
    logic [31:0] expect_half [$];
    int          expect_length [$];
    int          expect_mode [$];
    logic        expect_latency [$];

    task automatic push_word(input logic [63:0] word);
        expect_half.push_back(word[31:0]);
        expect_half.push_back(word[63:32]);
    endtask

    task automatic push_burst(input int sync_words, input int codewords [$], input int mode, input logic timed);
        logic [57:0] history;
        logic [63:0] word;
        logic        bit_value;
        longint      position;
        int          start_size;
        start_size = expect_half.size();
        for (int i = 0; i < sync_words; i++)
            push_word(SYNC_WORD);
        push_word(BURST_DELIMITER);
        history = '1;
        position = 0;
        foreach (codewords[n]) begin
            int index;
            int first_word;
            index = codewords[n];
            for (int unit = 0; unit < cw_columns[index] + 11; unit++) begin
                logic [255:0] source;
                if (unit < cw_columns[index]) begin
                    source = cw_column_data[index][unit];
                    first_word = 0;
                end else begin
                    int row;
                    row = unit - cw_columns[index] + 1;
                    source = cw_touched[index][row] ? cw_row_data[index][row] : '0;
                    first_word = row == 1 ? 2 : 0;
                end
                for (int w = first_word; w < 4; w++) begin
                    word = source[64 * w +: 64];
                    for (int k = 0; k < 64; k++) begin
                        if (position < 58)
                            bit_value = 1'b1;
                        else
                            bit_value = history[38] ^ history[57];
                        history = {history[56:0], bit_value};
                        position = position + 1;
                        word[k] = word[k] ^ bit_value;
                    end
                    push_word(word);
                end
            end
        end
        push_word(END_DELIMITER);
        expect_length.push_back(expect_half.size() - start_size);
        expect_mode.push_back(mode);
        expect_latency.push_back(timed);
    endtask

    // Lane monitor
    logic [31:0] seen_half [$];
    logic        lane_was_on = 1'b0;
    int          bursts_checked = 0;
    real         start_time = 0.0;
    real         worst_latency_ns = 0.0;

    task automatic check_lane_burst();
        int length;
        int mode;
        logic timed;
        if (expect_length.size() == 0) begin
            fail($sformatf("unexpected lane burst of %0d lane words", seen_half.size()));
            seen_half.delete();
            return;
        end
        length = expect_length.pop_front();
        mode = expect_mode.pop_front();
        timed = expect_latency.pop_front();
        if (mode == MODE_WHOLE && seen_half.size() != length)
            fail($sformatf("lane burst of %0d lane words, expected %0d", seen_half.size(), length));
        if (mode == MODE_PREFIX && seen_half.size() >= length)
            fail($sformatf("cut lane burst of %0d lane words is not shorter than %0d", seen_half.size(), length));
        for (int i = 0; i < length; i++) begin
            logic [31:0] expected;
            expected = expect_half.pop_front();
            if (i < seen_half.size() && seen_half[i] !== expected)
                fail($sformatf("lane word %0d is %08h, expected %08h", i, seen_half[i], expected));
        end
        $display("  lane burst %0d: %0d lane words checked (%s)", bursts_checked, seen_half.size(),
                 mode == MODE_WHOLE ? "whole" : "cut");
        bursts_checked = bursts_checked + 1;
        seen_half.delete();
    endtask

    // Lane data are cleared at the first lane clock edge of a pma reset, while
    // tx_en falls at once
    realtime last_pma_edge = 0;
    realtime pma_reset_fall = 0;

    always @(posedge clk_pma)
        last_pma_edge = $realtime;

    always @(negedge pma_rst_n)
        pma_reset_fall = $realtime;

    always @(negedge clk_pma) begin
        if (lane_tx_en) begin
            seen_half.push_back(lane_data);
        end else begin
            if (lane_data !== 32'h0 && !(!pma_rst_n && last_pma_edge < pma_reset_fall))
                fail($sformatf("lane_data %08h outside a burst", lane_data));
            if (lane_was_on)
                check_lane_burst();
        end
        lane_was_on <= lane_tx_en;
    end

    // Grant latency, from the start of the burst_start cycle to the first lane word
    logic latency_armed = 1'b0;

    always @(posedge lane_tx_en) begin
        if (latency_armed) begin
            real latency_ns;
            latency_ns = ($realtime - start_time) / 1000.0;
            $display("  grant latency %0.3f ns", latency_ns);
            if (latency_ns > worst_latency_ns)
                worst_latency_ns = latency_ns;
            if (latency_ns > LATENCY_LIMIT_NS)
                fail($sformatf("grant latency %0.3f ns over %0.1f ns", latency_ns, LATENCY_LIMIT_NS));
            latency_armed = 1'b0;
        end
    end

    // Event counters
    int count_late = 0;
    int count_abort = 0;
    int count_codeword = 0;
    int count_underrun = 0;
    int count_end = 0;
    int count_cut = 0;

    always @(posedge clk_core) if (rst_n_core) begin
        if (ev_late)
            count_late = count_late + 1;
        if (ev_abort)
            count_abort = count_abort + 1;
        if (ev_codeword)
            count_codeword = count_codeword + 1;
        if (ev_underrun)
            count_underrun = count_underrun + 1;
        if (burst_end)
            count_end = count_end + 1;
        if (burst_abort)
            count_cut = count_cut + 1;
        if (burst_abort && !burst_end)
            fail("burst_abort without burst_end");
        if (dut.u_fifo.wr_en && dut.u_fifo.wr_full)
            fail("FIFO written while full");
    end

    // Busy flags cover words held in the FIFO and bursts on the lane
    logic [3:0] true_level;
    int         held_cycles = 0;
    logic       lane_was_sending = 1'b0;

    always @(posedge clk_core) begin
        true_level = dut.u_fifo.write_binary - dut.u_fifo.read_binary;
        if (true_level != 4'd0 && rst_n_core && !pma_rst_in_core)
            held_cycles = held_cycles + 1;
        else
            held_cycles = 0;
        if (held_cycles > 2 && !busy)
            fail("busy low while the FIFO holds words");
    end

    always @(negedge clk_pma) begin
        if (lane_tx_en && lane_was_sending && !lane_busy)
            fail("lane_busy low during a burst");
        lane_was_sending = lane_tx_en;
    end

    task automatic check_events(input string name, input int late, input int aborted, input int codewords,
                                input int underruns, input int ends, input int cuts);
        if (count_late != late || count_abort != aborted || count_codeword != codewords
            || count_underrun != underruns || count_end != ends || count_cut != cuts)
            fail($sformatf("%s: events late %0d abort %0d codeword %0d underrun %0d end %0d cut %0d, expected %0d %0d %0d %0d %0d %0d",
                           name, count_late, count_abort, count_codeword, count_underrun, count_end, count_cut,
                           late, aborted, codewords, underruns, ends, cuts));
        count_late = 0;
        count_abort = 0;
        count_codeword = 0;
        count_underrun = 0;
        count_end = 0;
        count_cut = 0;
    endtask

    task automatic check_fates(input string name);
        for (int i = 0; i < codeword_count; i++)
            if (cw_fate[i] != cw_expect[i])
                fail($sformatf("%s: codeword %0d fate %0d, expected %0d", name, i, cw_fate[i], cw_expect[i]));
    endtask

    // Sequencing helpers
    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    // Drive burst_start on falling edges, clear of the sampling edge, and time
    // the latency from the rising edge that begins its cycle
    realtime last_core_edge = 0;

    always @(posedge clk_core)
        last_core_edge = $realtime;

    task automatic raise_start(input logic timed);
        burst_start = 1'b1;
        start_time = last_core_edge;
        latency_armed = timed;
        @(negedge clk_core);
        burst_start = 1'b0;
    endtask

    task automatic start_burst(input logic timed);
        @(negedge clk_core);
        raise_start(timed);
    endtask

    task automatic wait_quiet();
        int quiet;
        int limit;
        quiet = 0;
        limit = 0;
        while (quiet < 16) begin
            @(posedge clk_core);
            limit = limit + 1;
            if (busy || lane_busy || lane_tx_en || tx_valid)
                quiet = 0;
            else
                quiet = quiet + 1;
            if (limit > 200000) begin
                fail("lane group never went quiet");
                return;
            end
        end
        if (expect_length.size() != 0)
            fail($sformatf("%0d expected lane bursts never seen", expect_length.size()));
    endtask

    task automatic check_fifo_clear(input string name);
        if (dut.u_fifo.write_binary !== 4'd0 || dut.u_fifo.read_binary !== 4'd0
            || dut.u_fifo.read_seen !== 4'd0 || dut.u_fifo.write_gray_synced !== 4'd0
            || dut.u_fifo.read_gray_synced !== 4'd0)
            fail($sformatf("%s: FIFO pointers not cleared", name));
    endtask

    task automatic check_outputs_known(input string name);
        if ($isunknown({burst_end, burst_abort, tx_start, tx_column_read, tx_info_done, tx_parity_done, fr_rd,
                        fr_rd_buffer, fr_rd_column, acc_req, acc_slot, acc_row, busy, ev_late, ev_abort,
                        ev_codeword, ev_underrun, lane_data, lane_tx_en, lane_busy}))
            fail($sformatf("%s: an output is unknown", name));
    endtask

    function automatic int fifo_level();
        logic [3:0] level;
        level = dut.u_fifo.write_binary - dut.u_fifo.read_seen;
        return int'(level);
    endfunction

    // Tests
    int list [$];
    int a0, a1, a2, b0, b1, c0;
    int lane_cycles;

    initial begin
        $display("lane_tb: lane group unit test, lane clock phase %0d ps", pma_phase);

        // Reset both domains, with a falling edge for the asynchronous clears
        #10;
        core_rst_n = 1'b0;
        pma_rst_n = 1'b0;
        #20000;
        if (lane_tx_en !== 1'b0)
            fail("lane_tx_en not low in reset");
        core_rst_n = 1'b1;
        pma_rst_n = 1'b1;
        core_cycles(10);
        check_outputs_known("after reset");
        check_fifo_clear("after reset");
        check_events("reset", 0, 0, 0, 0, 0, 0);

        // Normal burst: two full codewords and a short last one
        $display("test: normal burst, 32 sync words");
        cfg_sp_words = 8'd32;
        a0 = new_codeword(57, 1'b0, 0, random_touched(), FATE_SENT);
        a1 = new_codeword(57, 1'b0, 0, 12'hFFF, FATE_SENT);
        a2 = new_codeword(5, 1'b1, 0, 12'b1010_0110_0010, FATE_SENT);
        list = '{a0, a1, a2};
        push_burst(32, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        core_cycles(4);
        if (!busy)
            fail("busy low during a burst");
        wait_quiet();
        check_events("normal", 0, 0, 3, 0, 1, 0);
        check_fates("normal");

        // Codewords without information and without touched rows
        $display("test: empty codewords, 4 sync words");
        cfg_sp_words = 8'd4;
        a0 = new_codeword(0, 1'b0, 0, 12'h000, FATE_SENT);
        a1 = new_codeword(0, 1'b1, 0, 12'h802, FATE_SENT);
        list = '{a0, a1};
        push_burst(4, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        wait_quiet();
        check_events("empty", 0, 0, 2, 0, 1, 0);
        check_fates("empty");

        // Late codeword in mid-burst
        $display("test: late codeword");
        cfg_sp_words = 8'd7;
        a0 = new_codeword(3, 1'b0, 0, random_touched(), FATE_SENT);
        a1 = new_codeword(2, 1'b0, NEVER, random_touched(), FATE_DISCARDED);
        a2 = new_codeword(4, 1'b1, NEVER, random_touched(), FATE_DISCARDED);
        list = '{a0};
        push_burst(7, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        core_cycles(300);
        cw_ready[a1] = cycle + 2;
        core_cycles(20);
        cw_ready[a2] = cycle + 2;
        wait_quiet();
        check_events("late", 1, 0, 1, 0, 1, 1);
        check_fates("late");

        // First codeword late: sync pattern and both delimiters only
        $display("test: first codeword late");
        a0 = new_codeword(6, 1'b1, NEVER, random_touched(), FATE_DISCARDED);
        list.delete();
        push_burst(7, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        core_cycles(200);
        cw_ready[a0] = cycle + 2;
        wait_quiet();
        check_events("first late", 1, 0, 0, 0, 1, 1);
        check_fates("first late");

        // A new burst while the framer still discards the last one
        $display("test: burst start while discarding");
        always_stale = 1'b1;
        a0 = new_codeword(2, 1'b0, NEVER, random_touched(), FATE_DISCARDED);
        a1 = new_codeword(3, 1'b1, NEVER, random_touched(), FATE_DISCARDED);
        b0 = new_codeword(4, 1'b1, NEVER, random_touched(), FATE_SENT);
        cfg_sp_words = 8'd32;
        list.delete();
        push_burst(32, list, MODE_WHOLE, 1'b1);
        list = '{b0};
        push_burst(32, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        core_cycles(200);
        start_burst(1'b1);
        cw_ready[a0] = cycle + 3;
        cw_ready[a1] = cycle + 8;
        cw_ready[b0] = cycle + 14;
        wait_quiet();
        always_stale = 1'b0;
        check_events("discarding", 1, 0, 1, 0, 2, 1);
        check_fates("discarding");

        // The new burst is late because the old one's codewords have not all passed
        $display("test: burst start while discarding, discards pass too late");
        cfg_sp_words = 8'd4;
        a0 = new_codeword(2, 1'b1, NEVER, random_touched(), FATE_DISCARDED);
        b0 = new_codeword(3, 1'b0, NEVER, random_touched(), FATE_DISCARDED);
        b1 = new_codeword(1, 1'b1, NEVER, random_touched(), FATE_DISCARDED);
        c0 = new_codeword(2, 1'b1, NEVER, random_touched(), FATE_SENT);
        list.delete();
        push_burst(4, list, MODE_WHOLE, 1'b1);
        push_burst(4, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        core_cycles(100);
        start_burst(1'b1);
        core_cycles(100);
        if (dut.u_framer.discard_count != 3'd2)
            fail($sformatf("discard count %0d, expected 2", dut.u_framer.discard_count));
        cw_ready[a0] = cycle + 2;
        cw_ready[b0] = cycle + 4;
        cw_ready[b1] = cycle + 6;
        cw_ready[c0] = cycle + 8;
        core_cycles(100);
        list = '{c0};
        push_burst(4, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        wait_quiet();
        check_events("discards late", 2, 0, 1, 0, 3, 2);
        check_fates("discards late");

        // An old codeword is offered in the very cycle the new burst looks for its first
        $display("test: discarded codeword offered at the codeword boundary");
        always_stale = 1'b1;
        cfg_sp_words = 8'd6;
        a0 = new_codeword(2, 1'b1, NEVER, random_touched(), FATE_DISCARDED);
        b0 = new_codeword(3, 1'b1, NEVER, random_touched(), FATE_DISCARDED);
        c0 = new_codeword(1, 1'b1, 0, random_touched(), FATE_SENT);
        list.delete();
        push_burst(6, list, MODE_WHOLE, 1'b1);
        push_burst(6, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        core_cycles(100);
        start_burst(1'b1);
        while (!(dut.u_framer.state == 3'd2 && dut.u_framer.emit_valid))
            @(negedge clk_core);
        cw_ready[a0] = 0;
        @(negedge clk_core);
        if (!(dut.u_framer.state == 3'd3 && tx_valid))
            fail("boundary case not reached");
        core_cycles(10);
        cw_ready[b0] = 0;
        core_cycles(100);
        list = '{c0};
        push_burst(6, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        wait_quiet();
        always_stale = 1'b0;
        check_events("boundary", 2, 0, 1, 0, 3, 2);
        check_fates("boundary");

        // The last discard's tx_start lands just ahead of the new burst's boundary, while
        // tx_valid still shows the discarded codeword
        $display("test: last discard just ahead of the codeword boundary");
        always_stale = 1'b1;
        cfg_sp_words = 8'd4;
        a0 = new_codeword(2, 1'b1, NEVER, random_touched(), FATE_DISCARDED);
        b0 = new_codeword(3, 1'b1, NEVER, random_touched(), FATE_DISCARDED);
        c0 = new_codeword(1, 1'b1, 0, random_touched(), FATE_SENT);
        list.delete();
        push_burst(4, list, MODE_WHOLE, 1'b1);
        push_burst(4, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        core_cycles(100);
        start_burst(1'b1);
        while (!(dut.u_framer.state == 3'd1 && dut.u_framer.sync_left == 8'd2 && dut.u_framer.emit_valid))
            @(negedge clk_core);
        cw_ready[a0] = 0;
        while (dut.u_framer.state != 3'd3)
            @(negedge clk_core);
        if (!(dut.u_framer.start_delayed && tx_valid))
            fail("stale boundary case not reached");
        core_cycles(10);
        cw_ready[b0] = 0;
        core_cycles(100);
        list = '{c0};
        push_burst(4, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        wait_quiet();
        always_stale = 1'b0;
        check_events("stale boundary", 2, 0, 1, 0, 3, 2);
        check_fates("stale boundary");

        // pma reset in mid-burst, then a burst start while it is seen
        $display("test: pma reset in mid-burst");
        cfg_sp_words = 8'd32;
        allow_cut = 1'b1;
        a0 = new_codeword(57, 1'b0, 0, random_touched(), FATE_CUT);
        a1 = new_codeword(57, 1'b1, 0, random_touched(), FATE_DISCARDED);
        list = '{a0, a1};
        push_burst(32, list, MODE_PREFIX, 1'b1);
        start_burst(1'b1);
        repeat (120) @(posedge clk_pma);
        if (fifo_level() < 4)
            fail($sformatf("FIFO holds only %0d words at the pma reset", fifo_level()));
        #100;
        pma_rst_n = 1'b0;
        #1;
        if (lane_tx_en !== 1'b0)
            fail("lane_tx_en still high after the pma reset");
        @(posedge clk_pma);
        #1;
        if (lane_data !== 32'h0)
            fail("lane_data not zero in the pma reset");
        core_cycles(40);
        b0 = new_codeword(3, 1'b1, 0, random_touched(), FATE_DISCARDED);
        start_burst(1'b0);
        core_cycles(40);
        check_fifo_clear("pma reset");
        pma_rst_n = 1'b1;
        do
            @(negedge clk_core);
        while (pma_rst_in_core);
        allow_cut = 1'b0;
        c0 = new_codeword(1, 1'b1, 0, random_touched(), FATE_SENT);
        list = '{c0};
        push_burst(32, list, MODE_WHOLE, 1'b0);
        raise_start(1'b0);
        wait_quiet();
        check_events("pma reset", 0, 2, 1, 0, 3, 2);
        check_fates("pma reset");

        // pma reset while clk_pma is stopped
        $display("test: pma reset with clk_pma stopped");
        allow_cut = 1'b1;
        a0 = new_codeword(20, 1'b1, 0, random_touched(), FATE_CUT);
        list = '{a0};
        push_burst(32, list, MODE_PREFIX, 1'b1);
        start_burst(1'b1);
        repeat (80) @(posedge clk_pma);
        #100;
        pma_run = 1'b0;
        #5000;
        if (lane_tx_en !== 1'b1)
            fail("lane_tx_en low before the pma reset");
        pma_rst_n = 1'b0;
        #1;
        if (lane_tx_en !== 1'b0)
            fail("lane_tx_en still high after the pma reset with clk_pma stopped");
        core_cycles(40);
        pma_run = 1'b1;
        core_cycles(20);
        check_fifo_clear("pma reset, clock stopped");
        pma_rst_n = 1'b1;
        core_cycles(10);
        allow_cut = 1'b0;
        c0 = new_codeword(2, 1'b1, 0, random_touched(), FATE_SENT);
        list = '{c0};
        push_burst(32, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        wait_quiet();
        check_events("pma reset stopped", 0, 1, 1, 0, 2, 1);
        check_fates("pma reset stopped");

        // Core reset in mid-burst
        $display("test: core reset in mid-burst");
        allow_cut = 1'b1;
        a0 = new_codeword(57, 1'b1, 0, random_touched(), FATE_ABANDONED);
        list = '{a0};
        push_burst(32, list, MODE_PREFIX, 1'b1);
        start_burst(1'b1);
        repeat (150) @(posedge clk_pma);
        if (fifo_level() < 4)
            fail($sformatf("FIFO holds only %0d words at the core reset", fifo_level()));
        #200;
        core_rst_n = 1'b0;
        lane_cycles = 0;
        while (lane_tx_en) begin
            @(posedge clk_pma);
            #1;
            lane_cycles = lane_cycles + 1;
            if (lane_cycles > 10)
                break;
        end
        $display("  lane_tx_en fell %0d pma cycles after the core reset", lane_cycles);
        if (lane_cycles > 4)
            fail("lane_tx_en did not fall within 4 pma cycles of the core reset");
        core_cycles(20);
        check_fifo_clear("core reset");
        core_rst_n = 1'b1;
        do
            @(negedge clk_core);
        while (!rst_n_core);
        allow_cut = 1'b0;
        c0 = new_codeword(3, 1'b1, 0, random_touched(), FATE_SENT);
        list = '{c0};
        push_burst(32, list, MODE_WHOLE, 1'b0);
        raise_start(1'b0);
        wait_quiet();
        check_events("core reset", 0, 0, 1, 0, 1, 0);
        check_fates("core reset");

        // Underrun: the accumulator withholds its grant while the lane drains the FIFO
        $display("test: FIFO underrun");
        cfg_sp_words = 8'd8;
        a0 = new_codeword(2, 1'b1, 0, 12'hFFE, FATE_SENT);
        list = '{a0};
        push_burst(8, list, MODE_PREFIX, 1'b1);
        start_burst(1'b1);
        while (!(acc_req && acc_row == 4'd4))
            @(negedge clk_core);
        grant_hold = 1'b1;
        repeat (200)
            @(negedge clk_core);
        grant_hold = 1'b0;
        wait_quiet();
        b0 = new_codeword(1, 1'b1, 0, random_touched(), FATE_SENT);
        list = '{b0};
        push_burst(8, list, MODE_WHOLE, 1'b1);
        start_burst(1'b1);
        wait_quiet();
        check_events("underrun", 0, 0, 2, 1, 2, 0);
        check_fates("underrun");

        check_outputs_known("end");
        $display("lane_tb: %0d lane bursts checked, %0d stale tx_valid cycles, worst grant latency %0.3f ns",
                 bursts_checked, stale_cycles, worst_latency_ns);
        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL: %0d errors", errors);
            $fatal(1, "lane_tb failed");
        end
    end

    // Time-out
    initial begin
        #50000000;
        $display("FAIL: time-out");
        $fatal(1, "lane_tb time-out");
    end

endmodule

// Ingress group unit testbench


module ingress_tb;

    parameter int QUEUE = 16;
    // two staging buffers and two queue entries, whatever the queue's depth
    localparam int CREDIT_INIT = 442;
    localparam int SP_WORDS = 32;
    localparam int LEAD = 1024;
    localparam int MAX_TAKEN = 32768;
    localparam int MAX_GRANTS = 64;
    localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic cfg_enable = 1'b0;

    logic         mac_valid = 1'b0;
    logic [131:0] mac_data = '0;
    wire          mac_ready;
    wire  [15:0]  mac_llid;
    logic         mac_time_load = 1'b0;
    logic [31:0]  mac_time_value = '0;

    logic         grant_valid = 1'b0;
    logic         grant_channel = 1'b0;
    logic [31:0]  grant_start = '0;
    logic [15:0]  grant_length = '0;
    logic [15:0]  grant_llid = '0;
    wire          grant_ready;

    wire  [1:0]   burst_start;
    logic [1:0]   burst_end = '0;
    logic [1:0]   burst_abort = '0;

    wire  [1:0]   tx_valid;
    wire  [1:0]   tx_buffer;
    wire  [11:0]  tx_columns;
    wire  [1:0]   tx_last;
    logic [1:0]   tx_start = '0;
    logic [11:0]  tx_column_read = '0;
    logic [1:0]   tx_info_done = '0;
    logic [1:0]   tx_parity_done = '0;

    logic [1:0]   fr_rd = '0;
    logic [1:0]   fr_rd_buffer = '0;
    logic [11:0]  fr_rd_column = '0;
    wire  [511:0] fr_rd_data;

    wire  [1:0]   cand_valid;
    wire  [1:0]   cand_buffer;
    wire  [11:0]  cand_columns;
    wire  [63:0]  cand_deadline;
    logic [1:0]   enc_start = '0;
    logic [1:0]   enc_done = '0;

    logic [1:0]   stage_rd = '0;
    logic [1:0]   stage_rd_buffer = '0;
    logic [11:0]  stage_rd_column = '0;
    wire  [511:0] stage_rd_data;

    wire  [1:0]   grant_active;
    wire  [1:0]   chan_busy;
    wire          enc_need;
    wire          ev_past;
    wire          ev_overlap;
    wire          ev_short;

    always #1 clk = ~clk;

    utx_ingress #(.ENV_QUEUE_BLOCKS(QUEUE)) dut (
        .clk_aon         (clk),
        .clk_ch          ({clk, clk}),
        .clk_grant       (clk),
        .rst_n           (rst_n),
        .cfg_enable      (cfg_enable),
        .cfg_lead_window (LEAD[15:0]),
        .cfg_sp_words    (SP_WORDS[7:0]),
        .mac_valid       (mac_valid),
        .mac_data        (mac_data),
        .mac_ready       (mac_ready),
        .mac_llid        (mac_llid),
        .mac_time_load   (mac_time_load),
        .mac_time_value  (mac_time_value),
        .grant_valid     (grant_valid),
        .grant_channel   (grant_channel),
        .grant_start     (grant_start),
        .grant_length    (grant_length),
        .grant_llid      (grant_llid),
        .grant_ready     (grant_ready),
        .burst_start     (burst_start),
        .burst_end       (burst_end),
        .burst_abort     (burst_abort),
        .discard_owed    (2'b00),
        .tx_valid        (tx_valid),
        .tx_buffer       (tx_buffer),
        .tx_columns      (tx_columns),
        .tx_last         (tx_last),
        .tx_start        (tx_start),
        .tx_column_read  (tx_column_read),
        .tx_info_done    (tx_info_done),
        .tx_parity_done  (tx_parity_done),
        .fr_rd           (fr_rd),
        .fr_rd_buffer    (fr_rd_buffer),
        .fr_rd_column    (fr_rd_column),
        .fr_rd_data      (fr_rd_data),
        .cand_valid      (cand_valid),
        .cand_buffer     (cand_buffer),
        .cand_columns    (cand_columns),
        .cand_deadline   (cand_deadline),
        .enc_start       (enc_start),
        .enc_done        (enc_done),
        .stage_rd        (stage_rd),
        .stage_rd_buffer (stage_rd_buffer),
        .stage_rd_column (stage_rd_column),
        .stage_rd_data   (stage_rd_data),
        .grant_active    (grant_active),
        .grant_queued    (),
        .grant_busy      (),
        .chan_busy       (chan_busy),
        .enc_need        (enc_need),
        .ev_past         (ev_past),
        .ev_overlap      (ev_overlap),
        .ev_short        (ev_short)
    );

    int errors = 0;
    int checks = 0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0t: %s", $time, message);
    endtask

    // capacity from the specification's formula
    function automatic int capacity_of(input int length, input int sp_words);
        int words;
        int full;
        int rest;
        int tail;
        words = (66 * length) / 64 - sp_words - 2;
        if (words < 0) begin
            return 0;
        end
        full = words / 270;
        rest = words - 270 * full;
        tail = 0;
        if (rest >= 46) begin
            tail = (rest - 42) / 4;
            if (tail > 56) begin
                tail = 56;
            end
        end
        return 220 * full + (256 * tail) / 66;
    endfunction

    // shortest length whose capacity is the wanted value, or -1
    function automatic int length_for(input int wanted);
        for (int length = 1; length < 65536; length++) begin
            if (capacity_of(length, SP_WORDS) == wanted) begin
                return length;
            end
        end
        return -1;
    endfunction

    // local time model
    logic [31:0] now = '0;

    always @(posedge clk) begin
        if (!rst_n) begin
            now <= '0;
        end else if (mac_time_load) begin
            now <= mac_time_value;
        end else begin
            now <= now + 1;
        end
    end

    always @(negedge clk) begin
        if (rst_n && dut.now !== now) begin
            fail($sformatf("time base %h, expected %h", dut.now, now));
        end
    end

    // grants
    int          grant_count = 0;
    int          g_channel [MAX_GRANTS];
    logic [31:0] g_start [MAX_GRANTS];
    int          g_length [MAX_GRANTS];
    int          g_capacity [MAX_GRANTS];
    int          g_verdict [MAX_GRANTS];
    bit          g_aborted [MAX_GRANTS];
    bit          g_exact [MAX_GRANTS];
    int          g_credit [MAX_GRANTS];
    int          channel_grants [2][MAX_GRANTS];
    int          channel_grant_count [2] = '{0, 0};
    logic [31:0] last_end [2];
    bit          last_end_valid [2] = '{0, 0};
    int          verdict_pending = -1;
    int          events_seen [4] = '{0, 0, 0, 0};

    localparam int QUEUED = 0;
    localparam int PAST = 1;
    localparam int OVERLAP = 2;
    localparam int SHORT = 3;

    function automatic logic [15:0] llid_of(input int grant);
        return 16'h0100 + grant[15:0];
    endfunction

    // offer a grant and work out its verdict at the cycle it is taken
    task automatic offer_grant(input int channel, input logic [31:0] start, input int length, input bit exact, output int id);
        int waited;
        id = grant_count;
        grant_count++;
        g_channel[id] = channel;
        g_start[id] = start;
        g_length[id] = length;
        g_capacity[id] = capacity_of(length, SP_WORDS);
        g_aborted[id] = 1'b0;
        g_exact[id] = exact;
        g_credit[id] = CREDIT_INIT;
        @(negedge clk);
        grant_valid = 1'b1;
        grant_channel = channel[0];
        grant_start = start;
        grant_length = length[15:0];
        grant_llid = llid_of(id);
        waited = 0;
        while (!grant_ready) begin
            @(negedge clk);
            waited++;
        end
        for (int c = 0; c < 2; c++) begin
            if (last_end_valid[c] && $signed(now - last_end[c]) >= 0) begin
                last_end_valid[c] = 1'b0;
            end
        end
        if ($signed(start - now) < 16) begin
            g_verdict[id] = PAST;
        end else if (last_end_valid[channel] && $signed(start - last_end[channel]) < 0) begin
            g_verdict[id] = OVERLAP;
        end else if (length == 0 || g_capacity[id] < 3) begin
            g_verdict[id] = SHORT;
        end else begin
            g_verdict[id] = QUEUED;
            last_end[channel] = start + 3 * length;
            last_end_valid[channel] = 1'b1;
            channel_grants[channel][channel_grant_count[channel]] = id;
            channel_grant_count[channel]++;
        end
        verdict_pending = id;
        @(negedge clk);
        grant_valid = 1'b0;
        $display("[%0t] grant %0d: channel %0d start %0d length %0d capacity %0d verdict %0d, waited %0d",
                 $time, id, channel, start, length, g_capacity[id], g_verdict[id], waited);
    endtask

    // verdict, capacity and ready timing
    int check_cycles = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.u_sched.capacity_done) begin
                checks++;
                if (verdict_pending < 0) begin
                    fail("capacity without a grant");
                end else if (g_length[verdict_pending] != 0 && dut.u_sched.capacity !== g_capacity[verdict_pending][15:0]) begin
                    fail($sformatf("grant %0d capacity %0d, expected %0d", verdict_pending, dut.u_sched.capacity, g_capacity[verdict_pending]));
                end
            end
            if (grant_ready) begin
                check_cycles = 0;
            end else begin
                check_cycles++;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && (ev_past || ev_overlap || ev_short)) begin
            int verdict;
            verdict = ev_past ? PAST : ev_overlap ? OVERLAP : SHORT;
            events_seen[verdict]++;
            checks++;
            if (verdict_pending < 0 || g_verdict[verdict_pending] != verdict) begin
                fail($sformatf("event %0d for grant %0d", verdict, verdict_pending));
            end
            if ((ev_past + ev_overlap + ev_short) != 1) begin
                fail("more than one event");
            end
        end
    end

    // grant_ready comes back within 12 cycles when both queues have room
    bit room_before = 1'b0;

    always @(negedge clk) begin
        room_before <= dut.u_sched.queue_has_room == 2'b11;
        if (rst_n && cfg_enable && !grant_ready && check_cycles > 12 && room_before
            && dut.u_sched.queue_has_room == 2'b11 && !dut.u_sched.busy) begin
            fail($sformatf("grant_ready low too long: ready %b valid %b cycles %0d", grant_ready, grant_valid, check_cycles));
        end
    end

    // burst starts against the queued grants
    int burst_index [2] = '{0, 0};
    int burst_grant [2] = '{-1, -1};

    always @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            if (rst_n && burst_start[c]) begin
                int id;
                checks++;
                if (burst_index[c] >= channel_grant_count[c]) begin
                    fail($sformatf("burst start on channel %0d without a grant", c));
                end else begin
                    id = channel_grants[c][burst_index[c]];
                    if (now !== g_start[id]) begin
                        fail($sformatf("burst start of grant %0d at %0d, expected %0d", id, now, g_start[id]));
                    end
                    burst_grant[c] = id;
                    burst_index[c]++;
                    $display("[%0t] burst start: channel %0d grant %0d", $time, c, id);
                end
            end
        end
    end

    // MAC stream
    int          mac_rate = 100;
    int          idle_rate = 0;
    int          taken_count = 0;
    int          nonidle_count = 0;
    logic [65:0] taken_block [MAX_TAKEN];
    int          taken_grant [MAX_TAKEN];
    int          taken_before [MAX_TAKEN];
    int          llid_sequence [MAX_GRANTS];
    logic [15:0] previous_llid = '0;
    bit          previous_ready = 1'b0;
    int          llid_log [1024];
    int          llid_log_count = 0;

    function automatic logic [65:0] mac_block(input logic [15:0] llid, input int serial, input int salt);
        if ((($urandom % 100) < idle_rate)) begin
            return IDLE_BLOCK;
        end
        return {8'hA5, llid, serial[31:0], salt[7:0], 2'b10};
    endfunction

    always @(posedge clk) begin
        if (rst_n) begin
            if (mac_valid && mac_ready) begin
                int id;
                id = int'(mac_llid) - 'h100;
                for (int k = 0; k < 2; k++) begin
                    taken_block[taken_count] = mac_data[66*k+:66];
                    taken_grant[taken_count] = id;
                    taken_before[taken_count] = nonidle_count;
                    if (mac_data[66*k+:66] != IDLE_BLOCK) begin
                        nonidle_count++;
                    end
                    taken_count++;
                end
                llid_sequence[id]++;
            end
            if (mac_llid != previous_llid) begin
                checks++;
                if (previous_ready || mac_ready) begin
                    fail("mac_llid changed next to a cycle with mac_ready");
                end
                if (llid_log_count < 1024) begin
                    llid_log[llid_log_count] = int'(mac_llid) - 'h100;
                    llid_log_count++;
                end
            end
            previous_llid <= mac_llid;
            previous_ready <= mac_ready;
        end
    end

    always @(negedge clk) begin
        if (rst_n) begin
            int id;
            id = int'(mac_llid) - 'h100;
            mac_valid = ($urandom % 100) < mac_rate;
            if (id >= 0 && id < MAX_GRANTS) begin
                mac_data = {mac_block(mac_llid, 2 * llid_sequence[id] + 1, $urandom),
                            mac_block(mac_llid, 2 * llid_sequence[id], $urandom)};
            end
        end
    end

    // stand-in encoder, earliest deadline first
    logic [255:0] enc_copy [2][2][57];
    logic [31:0]  enc_deadline [2][2];
    int           enc_state = 0;
    int           enc_channel = 0;
    int           enc_buffer = 0;
    int           enc_columns = 0;
    int           enc_column = 0;
    int           enc_wait = 0;
    bit           enc_capture = 1'b0;
    int           enc_capture_column = 0;

    // read data is taken at the negative edge after the read
    always @(negedge clk) begin
        if (enc_capture) begin
            enc_copy[enc_channel][enc_buffer][enc_capture_column] = stage_rd_data[256*enc_channel+:256];
        end
        enc_start = '0;
        enc_done = '0;
        stage_rd = '0;
        enc_capture = 1'b0;
        if (rst_n) begin
            case (enc_state)
                0: begin
                    if (cand_valid != 2'b00) begin
                        if (cand_valid == 2'b11) begin
                            enc_channel = ($signed(cand_deadline[63:32] - cand_deadline[31:0]) < 0) ? 1 : 0;
                        end else begin
                            enc_channel = cand_valid[1] ? 1 : 0;
                        end
                        enc_buffer = int'(cand_buffer[enc_channel]);
                        enc_columns = int'(cand_columns[6*enc_channel+:6]);
                        enc_deadline[enc_channel][enc_buffer] = cand_deadline[32*enc_channel+:32];
                        enc_start[enc_channel] = 1'b1;
                        enc_column = 0;
                        enc_wait = 0;
                        enc_state = 1;
                    end
                end
                1: begin
                    if (enc_column < enc_columns) begin
                        if (enc_wait == 0) begin
                            stage_rd[enc_channel] = 1'b1;
                            stage_rd_buffer[enc_channel] = enc_buffer[0];
                            stage_rd_column[6*enc_channel+:6] = enc_column[5:0];
                            enc_capture = 1'b1;
                            enc_capture_column = enc_column;
                            enc_column++;
                            enc_wait = 1;
                        end else begin
                            enc_wait = 0;
                        end
                    end else begin
                        enc_wait++;
                        if (enc_wait > 12) begin
                            enc_done[enc_channel] = 1'b1;
                            enc_state = 2;
                        end
                    end
                end
                default: begin
                    enc_state = 0;
                end
            endcase
        end
    end

    // per-channel model of the blocks a codeword must hold
    int  model_grant [2] = '{0, 0};
    int  model_cursor [2] = '{0, 0};
    int  model_left [2] = '{0, 0};
    int  model_given [2] = '{0, 0};
    bit  model_last_envelope [2] = '{0, 0};
    int  model_deleted [2] = '{0, 0};
    int  model_codewords [2] = '{0, 0};
    int  header_log [2][32];
    int  header_log_count [2] = '{0, 0};

    function automatic logic [65:0] column_block(input logic [255:0] columns [57], input int k);
        logic [65:0] block;
        for (int j = 0; j < 66; j++) begin
            int bit_index;
            bit_index = 66 * k + j;
            block[j] = columns[bit_index / 256][bit_index % 256];
        end
        return block;
    endfunction

    // next block of the grant taken from the MAC, or -1
    function automatic int next_taken(input int c, input int id);
        while (model_cursor[c] < taken_count && taken_grant[model_cursor[c]] != id) begin
            model_cursor[c]++;
        end
        if (model_cursor[c] < taken_count) begin
            return model_cursor[c];
        end
        return -1;
    endfunction

    task automatic check_codeword(input int c, input logic [255:0] columns [57], input int m, input bit last);
        int id;
        int k;
        int blocks;
        int deleted;
        bit closed;
        bit close_last;
        int limit;
        id = channel_grants[c][model_grant[c]];
        k = 0;
        blocks = 0;
        deleted = 0;
        closed = 1'b0;
        close_last = 1'b0;
        limit = (m * 256) / 66;
        while (!closed) begin
            if (model_left[c] == 0 && !(model_last_envelope[c] && model_given[c] > 0)) begin
                logic [65:0] header;
                int length;
                int expected;
                int first_taken;
                header = (k < limit) ? column_block(columns, k) : 66'd0;
                if (g_aborted[id] && next_taken(c, id) < 0 && header[9:0] != {8'hC3, 2'b01}) begin
                    closed = 1'b1;
                    close_last = 1'b1;
                    break;
                end
                if (k >= limit) begin
                    fail($sformatf("channel %0d codeword ends before a header", c));
                    return;
                end
                length = int'(header[35:26]);
                checks++;
                if (header[9:0] != {8'hC3, 2'b01} || header[25:10] != llid_of(id)) begin
                    fail($sformatf("channel %0d block %0d is not the header of grant %0d: %h", c, k, id, header));
                    return;
                end
                if (length < 2 || length[0] || length + 1 > g_capacity[id] - model_given[c]) begin
                    fail($sformatf("grant %0d envelope length %0d with %0d left", id, length, g_capacity[id] - model_given[c]));
                end
                if (g_exact[id]) begin
                    expected = g_capacity[id] - model_given[c];
                    if (model_given[c] == 0 && g_credit[id] < expected) begin
                        expected = g_credit[id];
                    end
                    expected = (expected - 1) & ~1;
                    if (length != expected) begin
                        fail($sformatf("grant %0d envelope length %0d, expected %0d", id, length, expected));
                    end
                end
                first_taken = next_taken(c, id);
                if (first_taken >= 0 && header[65:36] != taken_before[first_taken][29:0]) begin
                    fail($sformatf("grant %0d header position %0d, expected %0d", id, header[65:36], taken_before[first_taken]));
                end
                if (header_log_count[c] < 32) begin
                    header_log[c][header_log_count[c]] = length;
                    header_log_count[c]++;
                end
                model_left[c] = length;
                model_given[c] += length + 1;
                model_last_envelope[c] = (g_capacity[id] - model_given[c]) < 3;
                k++;
                blocks++;
            end else begin
                int t;
                bit last_block;
                t = next_taken(c, id);
                if (t < 0) begin
                    if (g_aborted[id]) begin
                        closed = 1'b1;
                        close_last = 1'b1;
                        break;
                    end
                    fail($sformatf("channel %0d codeword needs a block of grant %0d not yet taken", c, id));
                    return;
                end
                model_cursor[c]++;
                model_left[c]--;
                last_block = model_last_envelope[c] && model_left[c] == 0;
                if (taken_block[t] == IDLE_BLOCK && !last_block && model_deleted[c] < 40) begin
                    model_deleted[c]++;
                    deleted++;
                end else begin
                    checks++;
                    if (k >= limit || column_block(columns, k) !== taken_block[t]) begin
                        fail($sformatf("channel %0d codeword block %0d: %h, expected %h", c, k,
                                       (k < limit) ? column_block(columns, k) : 66'h0, taken_block[t]));
                        return;
                    end
                    k++;
                    blocks++;
                    if (last_block) begin
                        closed = 1'b1;
                        close_last = 1'b1;
                    end
                end
            end
            if (blocks == 220) begin
                closed = 1'b1;
            end
        end
        checks++;
        if (m != (66 * blocks + 255) / 256) begin
            fail($sformatf("channel %0d codeword of %0d blocks has %0d columns", c, blocks, m));
        end
        if (last != close_last) begin
            fail($sformatf("channel %0d codeword last flag %0d, expected %0d", c, last, close_last));
        end
        for (int j = 66 * blocks; j < 256 * m; j++) begin
            if (columns[j / 256][j % 256] !== 1'b0) begin
                fail($sformatf("channel %0d codeword bit %0d beyond its blocks is not zero", c, j));
                break;
            end
        end
        $display("[%0t] channel %0d codeword %0d of grant %0d: %0d blocks, %0d columns, %0d idles deleted, last %0d",
                 $time, c, model_codewords[c], id, blocks, m, deleted, last);
        model_codewords[c]++;
        model_deleted[c] = 0;
        if (close_last) begin
            model_grant[c]++;
            model_left[c] = 0;
            model_given[c] = 0;
            model_last_envelope[c] = 1'b0;
        end
    endtask

    // stand-in framers
    int           read_gap = 3;
    logic [255:0] frame_columns [2][57];
    int           frame_state [2] = '{0, 0};
    int           frame_buffer [2];
    int           frame_columns_total [2];
    bit           frame_last [2];
    int           frame_column [2];
    int           frame_wait [2];
    int           frame_index [2] = '{0, 0};
    bit           frame_aborted [2] = '{0, 0};
    bit           frame_capture [2] = '{0, 0};
    int           frame_capture_column [2];
    int           bursts_done = 0;
    int           behind_writes = 0;

    // count packer writes made behind the framer
    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.g_channel[0].monitor_write && frame_state[0] == 2 && dut.g_channel[0].monitor_buffer == frame_buffer[0][0]) begin
                behind_writes++;
            end
            if (dut.g_channel[1].monitor_write && frame_state[1] == 2 && dut.g_channel[1].monitor_buffer == frame_buffer[1][0]) begin
                behind_writes++;
            end
        end
    end

    task automatic abort_burst(input int c);
        @(negedge clk);
        burst_end[c] = 1'b1;
        burst_abort[c] = 1'b1;
        g_aborted[burst_grant[c]] = 1'b1;
        frame_aborted[c] = 1'b1;
        $display("[%0t] burst abort: channel %0d grant %0d", $time, c, burst_grant[c]);
        @(negedge clk);
        burst_end[c] = 1'b0;
        burst_abort[c] = 1'b0;
    endtask

    always @(negedge clk) begin
        tx_start = '0;
        tx_info_done = '0;
        tx_parity_done = '0;
        fr_rd = '0;
        for (int c = 0; c < 2; c++) begin
            if (frame_capture[c]) begin
                frame_columns[c][frame_capture_column[c]] = fr_rd_data[256*c+:256];
                tx_column_read[6*c+:6] = frame_capture_column[c][5:0] + 6'd1;
            end
            frame_capture[c] = 1'b0;
            if (!frame_aborted[c]) begin
                burst_end[c] = 1'b0;
            end
        end
        if (rst_n) begin
            for (int c = 0; c < 2; c++) begin
                case (frame_state[c])
                    0: begin
                        if (burst_start[c]) begin
                            frame_state[c] = 1;
                            frame_index[c] = 0;
                        end
                    end
                    1: begin
                        if (tx_valid[c]) begin
                            int id;
                            logic [31:0] expected;
                            id = burst_grant[c];
                            tx_start[c] = 1'b1;
                            tx_column_read[6*c+:6] = 6'd0;
                            frame_buffer[c] = int'(tx_buffer[c]);
                            frame_columns_total[c] = int'(tx_columns[6*c+:6]);
                            frame_last[c] = tx_last[c];
                            frame_column[c] = 0;
                            frame_wait[c] = 0;
                            expected = g_start[id] + 785 * frame_index[c];
                            checks++;
                            if (enc_deadline[c][frame_buffer[c]] !== expected) begin
                                fail($sformatf("channel %0d codeword %0d deadline %0d, expected %0d",
                                               c, frame_index[c], enc_deadline[c][frame_buffer[c]], expected));
                            end
                            frame_state[c] = 2;
                        end
                    end
                    2: begin
                        if (frame_column[c] < frame_columns_total[c]) begin
                            if (frame_wait[c] == 0) begin
                                fr_rd[c] = 1'b1;
                                fr_rd_buffer[c] = frame_buffer[c][0];
                                fr_rd_column[6*c+:6] = frame_column[c][5:0];
                                frame_capture[c] = 1'b1;
                                frame_capture_column[c] = frame_column[c];
                                frame_column[c]++;
                                frame_wait[c] = read_gap - 1;
                            end else begin
                                frame_wait[c]--;
                            end
                        end else if (frame_wait[c] > 0) begin
                            frame_wait[c]--;
                        end else begin
                            tx_info_done[c] = 1'b1;
                            for (int j = 0; j < frame_columns_total[c]; j++) begin
                                if (frame_columns[c][j] !== enc_copy[c][frame_buffer[c]][j]) begin
                                    fail($sformatf("channel %0d column %0d changed between encoder and framer", c, j));
                                    break;
                                end
                            end
                            check_codeword(c, frame_columns[c], frame_columns_total[c], frame_last[c]);
                            frame_wait[c] = 20;
                            frame_state[c] = 3;
                        end
                    end
                    default: begin
                        if (frame_wait[c] > 0) begin
                            frame_wait[c]--;
                        end else begin
                            tx_parity_done[c] = 1'b1;
                            frame_index[c]++;
                            if (frame_last[c]) begin
                                if (!frame_aborted[c]) begin
                                    burst_end[c] = 1'b1;
                                end
                                frame_aborted[c] = 1'b0;
                                bursts_done++;
                                frame_state[c] = burst_start[c] ? 1 : 0;
                                frame_index[c] = 0;
                            end else begin
                                frame_state[c] = 1;
                            end
                        end
                    end
                endcase
            end
        end
    end

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_bursts(input int count, input int limit);
        int cycles;
        cycles = 0;
        while (bursts_done < count && cycles < limit) begin
            @(negedge clk);
            cycles++;
        end
        if (bursts_done < count) begin
            fail($sformatf("only %0d of %0d bursts finished", bursts_done, count));
        end
    endtask

    task automatic check_credit(input string when);
        wait_cycles(8);
        for (int c = 0; c < 2; c++) begin
            checks++;
            if (int'(dut.u_splitter.credit[c]) != CREDIT_INIT) begin
                fail($sformatf("%s: channel %0d credit %0d, expected %0d", when, c, dut.u_splitter.credit[c], CREDIT_INIT));
            end
        end
        $display("[%0t] credit after %s: %0d %0d", $time, when, dut.u_splitter.credit[0], dut.u_splitter.credit[1]);
    endtask

    int queued_bursts = 0;

    // a start at least lead cycles away and after the channel's last grant
    function automatic logic [31:0] free_start(input int c, input int lead);
        logic [31:0] start;
        start = now + lead;
        if (last_end_valid[c] && $signed(last_end[c] - start) > 0) begin
            start = last_end[c] + 10;
        end
        return start;
    endfunction

    task automatic count_queued;
        queued_bursts = channel_grant_count[0] + channel_grant_count[1];
    endtask

    initial begin
        int id;
        int first;
        int length_odd;
        int length_even;
        logic [31:0] base;

        for (int j = 0; j < MAX_GRANTS; j++) begin
            llid_sequence[j] = 0;
        end
        $display("ingress_tb: reset, queue of %0d blocks", QUEUE);
        wait_cycles(5);
        rst_n = 1'b1;
        wait_cycles(3);
        checks++;
        if (mac_ready || grant_ready) begin
            fail("ready while ENABLE is 0");
        end
        cfg_enable = 1'b1;
        wait_cycles(3);

        // time load; a grant taken in that cycle sees the old time, so a start
        // ten cycles after the old time is in the past
        $display("ingress_tb: time load and grant checks");
        @(negedge clk);
        mac_time_load = 1'b1;
        mac_time_value = 32'd200000;
        @(negedge clk);
        mac_time_load = 1'b0;
        wait_cycles(3);
        @(negedge clk);
        mac_time_load = 1'b1;
        mac_time_value = 32'd100000;
        grant_valid = 1'b1;
        grant_channel = 1'b0;
        grant_start = now + 32'd10;
        grant_length = 16'd800;
        grant_llid = llid_of(grant_count);
        id = grant_count;
        grant_count++;
        g_channel[id] = 0;
        g_start[id] = now + 32'd10;
        g_length[id] = 800;
        g_capacity[id] = capacity_of(800, SP_WORDS);
        g_verdict[id] = PAST;
        g_exact[id] = 1'b0;
        g_aborted[id] = 1'b0;
        verdict_pending = id;
        checks++;
        if (!grant_ready) begin
            fail("grant_ready low before the load test");
        end
        @(negedge clk);
        mac_time_load = 1'b0;
        grant_valid = 1'b0;
        wait_cycles(14);

        // an accepted grant, then one overlapping its end
        offer_grant(0, now + 2000, 800, 1'b0, id);
        wait_cycles(14);

        // drops
        offer_grant(1, now + 5000, 0, 1'b0, id);
        wait_cycles(14);
        offer_grant(1, now + 5000, 40, 1'b0, id);
        wait_cycles(14);
        offer_grant(1, now + 10, 500, 1'b0, id);
        wait_cycles(14);
        offer_grant(0, g_start[1] + 2399, 300, 1'b0, id);
        wait_cycles(14);
        offer_grant(0, g_start[1] + 2400, 300, 1'b0, id);
        wait_cycles(14);

        // capacities of a few lengths, all far apart on channel 1
        base = now + 3000;
        offer_grant(1, base, 78, 1'b0, id);
        wait_cycles(14);
        offer_grant(1, base + 300, 330, 1'b0, id);
        wait_cycles(14);
        offer_grant(1, base + 1300, 1000, 1'b0, id);
        wait_cycles(14);
        checks++;
        if (events_seen[PAST] != 2 || events_seen[OVERLAP] != 1 || events_seen[SHORT] != 2) begin
            fail($sformatf("events past %0d overlap %0d short %0d", events_seen[PAST], events_seen[OVERLAP], events_seen[SHORT]));
        end
        count_queued();
        wait_bursts(queued_bursts, 20000);
        check_credit("first bursts");

        // odd and even envelope lengths, exact because the channel is empty
        $display("ingress_tb: envelope lengths");
        length_odd = length_for(11);
        length_even = length_for(34);
        checks++;
        if (length_odd < 0 || length_even < 0 || length_for(223) < 0) begin
            fail("no length for the wanted capacities");
        end
        offer_grant(0, now + 1200, length_odd, 1'b1, id);
        offer_grant(1, now + 1200, length_even, 1'b1, id);
        offer_grant(0, now + 1200 + 3 * length_odd + 100, length_for(223), 1'b1, id);

        // The odd grant's short codeword holds its whole buffer until the framer reads it at
        // its start, which comes after this grant's window opens.
        g_credit[id] = CREDIT_INIT - 220;
        count_queued();
        wait_bursts(queued_bursts, 20000);
        check_credit("envelope lengths");

        // two channels competing, equal starts then channel 1 earlier
        $display("ingress_tb: two channels");
        idle_rate = 20;
        first = llid_log_count;
        base = now + 1100;
        offer_grant(0, base, 1200, 1'b0, id);
        offer_grant(1, base, 1200, 1'b0, id);
        count_queued();
        wait_bursts(queued_bursts, 40000);
        checks++;
        if (llid_log[first] != id - 1 || llid_log[first + 1] != id) begin
            fail($sformatf("tie: first envelopes went to grants %0d and %0d", llid_log[first], llid_log[first + 1]));
        end
        first = llid_log_count;
        base = free_start(0, 1200);
        if ($signed(free_start(1, 1200) - base) > 0) begin
            base = free_start(1, 1200);
        end
        offer_grant(0, base + 100, 1200, 1'b0, id);
        offer_grant(1, base, 1200, 1'b0, id);
        count_queued();
        wait_bursts(queued_bursts, 40000);
        checks++;
        if (llid_log[first] != id || llid_log[first + 1] != id - 1) begin
            fail($sformatf("channel 1 first: envelopes went to grants %0d and %0d", llid_log[first], llid_log[first + 1]));
        end
        check_credit("two channels");

        // idle deletion limit
        $display("ingress_tb: idle deletion");
        idle_rate = 100;
        offer_grant(0, free_start(0, 1100), 600, 1'b0, id);
        count_queued();
        wait_bursts(queued_bursts, 20000);
        idle_rate = 0;
        check_credit("idle deletion");

        // long grant: the packer fills behind the framer
        $display("ingress_tb: fill behind the framer");
        read_gap = 4;
        offer_grant(0, free_start(0, 1100), 1400, 1'b0, id);
        count_queued();
        wait_bursts(queued_bursts, 40000);
        read_gap = 3;
        checks++;
        if (behind_writes == 0) begin
            fail("no staging write happened behind the framer");
        end
        $display("[%0t] writes behind the framer: %0d", $time, behind_writes);
        check_credit("fill behind");

        // abort while the splitter still takes the grant's data
        $display("ingress_tb: abort");
        mac_rate = 15;
        offer_grant(1, free_start(1, 1100), 2000, 1'b0, id);
        count_queued();
        while (burst_grant[1] != id) begin
            @(negedge clk);
        end
        wait_cycles(900);
        abort_burst(1);
        wait_bursts(queued_bursts, 40000);
        mac_rate = 100;
        check_credit("abort");

        // queue full: the fifth grant of channel 1 waits for a free entry
        $display("ingress_tb: grant queue full");
        base = free_start(1, 1100);
        for (int j = 0; j < 4; j++) begin
            offer_grant(1, base + 400 * j, 100, 1'b0, id);
        end
        wait_cycles(14);
        checks++;
        if (grant_ready) begin
            fail("grant_ready with a full queue");
        end
        offer_grant(1, base + 1600, 100, 1'b0, id);
        checks++;
        if (bursts_done < queued_bursts + 1) begin
            fail("fifth grant taken before an entry was free");
        end
        count_queued();
        wait_bursts(queued_bursts, 20000);
        check_credit("queue full");

        // time wrap, once the last grants have ended
        $display("ingress_tb: time wrap");
        while ($signed(now - last_end[0]) < 0 || $signed(now - last_end[1]) < 0) begin
            @(negedge clk);
        end
        @(negedge clk);
        mac_time_load = 1'b1;
        mac_time_value = 32'hFFFF_FD00;
        @(negedge clk);
        mac_time_load = 1'b0;
        last_end_valid[0] = 1'b0;
        last_end_valid[1] = 1'b0;
        wait_cycles(2);
        offer_grant(0, 32'h0000_0100, 200, 1'b0, id);
        offer_grant(1, 32'hFFFF_FFF0 + 32'd200, 200, 1'b0, id);
        wait_cycles(14);
        offer_grant(1, now - 32'd20, 200, 1'b0, id);
        wait_cycles(14);
        count_queued();
        wait_bursts(queued_bursts, 20000);
        check_credit("time wrap");

        checks++;
        if (chan_busy != 2'b00 || enc_need) begin
            fail($sformatf("still busy at the end: chan_busy %b enc_need %b", chan_busy, enc_need));
        end
        $display("ingress_tb: %0d checks, %0d errors, %0d taken blocks, %0d bursts", checks, errors, taken_count, bursts_done);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
            $fatal(1, "ingress_tb failed");
        end
        $finish;
    end

    initial begin
        #4000000;
        $display("FAIL: time-out");
        $fatal(1, "time-out");
    end

endmodule

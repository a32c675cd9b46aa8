// Encoder group unit testbench

module encoder_tb;

    localparam integer TIMEOUT = 400000;

    // clock and reset
    logic clk = 1'b0;
    logic rst_n;

    always #1 clk = ~clk;

    // DUT ports
    logic [1:0]   cand_valid;
    logic [1:0]   cand_buffer;
    logic [11:0]  cand_columns;
    logic [63:0]  cand_deadline;
    wire  [1:0]   enc_start;
    wire  [1:0]   enc_done;
    wire  [1:0]   stage_rd;
    wire  [1:0]   stage_rd_buffer;
    wire  [11:0]  stage_rd_column;
    logic [511:0] stage_rd_data;
    logic [1:0]   acc_req;
    logic [3:0]   acc_slot;
    logic [7:0]   acc_row;
    wire  [1:0]   acc_grant;
    wire  [255:0] acc_rdata;
    wire  [47:0]  slot_touched;
    logic         tbl_req;
    logic         tbl_write;
    logic [7:0]   tbl_addr;
    logic [31:0]  tbl_wdata;
    wire          tbl_ack;
    wire  [31:0]  tbl_rdata;
    wire          busy;
    wire  [15:0]  max_cycles;
    wire          ev_table_skip;

    utx_encoder dut (
        .clk             (clk),
        .rst_n           (rst_n),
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
        .acc_req         (acc_req),
        .acc_slot        (acc_slot),
        .acc_row         (acc_row),
        .acc_grant       (acc_grant),
        .acc_rdata       (acc_rdata),
        .slot_touched    (slot_touched),
        .tbl_req         (tbl_req),
        .tbl_write       (tbl_write),
        .tbl_addr        (tbl_addr),
        .tbl_wdata       (tbl_wdata),
        .tbl_ack         (tbl_ack),
        .tbl_rdata       (tbl_rdata),
        .busy            (busy),
        .max_cycles      (max_cycles),
        .ev_table_skip   (ev_table_skip)
    );

    // bookkeeping
    integer errors = 0;
    integer cycle = 0;

    logic [31:0]  tb_table [0:255];
    logic [255:0] staging [0:3][0:63];

    // reference results of the codeword being encoded
    logic [255:0] ref_parity [0:11];
    logic [11:0]  ref_touched;
    integer       ref_skips;
    integer       ref_entries;

    // parity of each finished slot, as the framers expect it
    logic [255:0] slot_parity [0:3][0:11];
    logic [11:0]  slot_mask [0:3];
    logic [3:0]   slot_ready;
    integer       slot_reads [0:3];
    logic [3:0]   slot_held;

    // running codeword as seen at the ports
    logic         running;
    integer       run_channel;
    integer       run_slot;
    integer       run_columns;
    integer       first_read;
    integer       last_write;
    integer       skips_seen;
    integer       steals_seen;
    integer       cw_count;
    integer       last_cycles;
    integer       last_entries;
    integer       last_steals;
    integer       last_slot;
    integer       expect_max;
    integer       started_channel [0:63];
    integer       started_count;

    // ingress model
    logic [1:0]   next_buffer;
    logic [1:0]   offer_go;
    logic [5:0]   offer_columns [0:1];
    logic [31:0]  offer_deadline [0:1];
    logic         tbl_req_seen;
    logic         auto_readback;

    // The channel's buffer turns ENCODING at the start and its next codeword
    // is offered when the sequence asks for it.
    always @(posedge clk) begin
        integer c;
        if (!rst_n) begin
            cand_valid    <= 2'b00;
            cand_buffer   <= 2'b00;
            cand_columns  <= '0;
            cand_deadline <= '0;
            next_buffer   <= 2'b00;
        end else begin
            for (c = 0; c < 2; c = c + 1) begin
                if (enc_start[c]) begin
                    cand_valid[c]  <= 1'b0;
                    next_buffer[c] <= ~next_buffer[c];
                end else if (offer_go[c]) begin
                    cand_valid[c]               <= 1'b1;
                    cand_buffer[c]              <= next_buffer[c];
                    cand_columns[6 * c +: 6]    <= offer_columns[c];
                    cand_deadline[32 * c +: 32] <= offer_deadline[c];
                    offer_go[c] = 1'b0;
                end
            end
        end
    end

    // Rotate down by s: bit j takes bit (j + s) mod 256.
    function automatic logic [255:0] rotate(input logic [255:0] x, input logic [7:0] s);
        logic [255:0] y;
        integer j;
        for (j = 0; j < 256; j = j + 1) begin
            y[j] = x[(j + int'(s)) % 256];
        end
        return y;
    endfunction

    function automatic logic [255:0] random_column();
        logic [255:0] v;
        integer k;
        for (k = 0; k < 8; k = k + 1) begin
            v[32 * k +: 32] = $urandom;
        end
        return v;
    endfunction

    // Reference model: the entry loop of the specification, with its column
    // register, and the parity formula as a cross-check for tables that meet
    // the rules.
    task automatic compute_reference(input integer slot, input integer m, input bit formula_check);
        logic [255:0] column_reg;
        logic [255:0] formula [0:11];
        logic         load;
        logic         stop;
        logic [31:0]  w;
        integer       a;
        integer       r;
        integer       col;
        integer       row;
        column_reg  = '0;
        load        = 1'b1;
        stop        = 1'b0;
        ref_touched = '0;
        ref_skips   = 0;
        ref_entries = 0;
        for (r = 0; r < 12; r = r + 1) begin
            ref_parity[r] = '0;
            formula[r]    = '0;
        end
        for (a = 0; a < 256; a = a + 1) begin
            if (!stop) begin
                w   = tb_table[a];
                col = int'(w[17:12]);
                row = int'(w[11:8]);
                if (col >= m) begin
                    stop = 1'b1;
                end else begin
                    ref_entries = ref_entries + 1;
                    if (load) begin
                        column_reg = staging[slot][col];
                    end
                    load = w[18];
                    if (row <= 11 && col <= 56) begin
                        ref_parity[row]  = ref_parity[row] ^ rotate(column_reg, w[7:0]);
                        formula[row]     = formula[row] ^ rotate(staging[slot][col], w[7:0]);
                        ref_touched[row] = 1'b1;
                    end else begin
                        ref_skips = ref_skips + 1;
                    end
                    if (w[19]) begin
                        stop = 1'b1;
                    end
                end
            end
        end
        if (formula_check) begin
            for (r = 0; r < 12; r = r + 1) begin
                if (formula[r] !== ref_parity[r]) begin
                    $display("ERROR: reference loop and formula differ in row %0d", r);
                    errors = errors + 1;
                end
            end
        end
    endtask

    logic formula_check;

    // staging port: data the cycle after the read, junk otherwise
    always @(posedge clk) begin
        if (stage_rd[0]) begin
            stage_rd_data[255:0] <= staging[{1'b0, stage_rd_buffer[0]}][stage_rd_column[5:0]];
        end else begin
            stage_rd_data[255:0] <= random_column();
        end
        if (stage_rd[1]) begin
            stage_rd_data[511:256] <= staging[{1'b1, stage_rd_buffer[1]}][stage_rd_column[11:6]];
        end else begin
            stage_rd_data[511:256] <= random_column();
        end
    end

    // framer models: a queue of row reads each, random gaps
    integer       fq_slot [0:1][0:255];
    integer       fq_row [0:1][0:255];
    integer       fq_head [0:1];
    integer       fq_tail [0:1];
    integer       fq_gap [0:1];
    integer       fq_max_gap;
    logic         check_valid;
    integer       check_slot;
    integer       check_row;
    integer       last_grant;
    integer       reads_checked;

    task automatic enqueue_read(input integer framer, input integer slot, input integer row);
        fq_slot[framer][fq_tail[framer] % 256] = slot;
        fq_row[framer][fq_tail[framer] % 256]  = row;
        fq_tail[framer] = fq_tail[framer] + 1;
        slot_reads[slot] = slot_reads[slot] + 1;
    endtask

    always @(posedge clk) begin
        integer c;
        integer granted;
        if (!rst_n) begin
            acc_req     <= 2'b00;
            acc_slot    <= '0;
            acc_row     <= '0;
            check_valid <= 1'b0;
        end else begin
            // data of last cycle's grant
            if (check_valid) begin
                if (slot_mask[check_slot][check_row]) begin
                    if (acc_rdata !== slot_parity[check_slot][check_row]) begin
                        $display("ERROR: cycle %0d framer read slot %0d row %0d got %h expected %h",
                                 cycle, check_slot, check_row, acc_rdata, slot_parity[check_slot][check_row]);
                        errors = errors + 1;
                    end
                end
                reads_checked = reads_checked + 1;
                slot_reads[check_slot] = slot_reads[check_slot] - 1;
            end

            // arbitration rules
            granted = -1;
            if (acc_grant == 2'b11) begin
                $display("ERROR: cycle %0d both framers granted", cycle);
                errors = errors + 1;
            end
            if (acc_req[0] && !acc_req[1] && acc_grant != 2'b01) begin
                $display("ERROR: cycle %0d framer 0 alone not granted", cycle);
                errors = errors + 1;
            end
            if (acc_req[1] && !acc_req[0] && acc_grant != 2'b10) begin
                $display("ERROR: cycle %0d framer 1 alone not granted", cycle);
                errors = errors + 1;
            end
            if (acc_req == 2'b11) begin
                if (acc_grant != (last_grant == 0 ? 2'b10 : 2'b01)) begin
                    $display("ERROR: cycle %0d framers did not alternate", cycle);
                    errors = errors + 1;
                end
            end
            if ((acc_grant & ~acc_req) != 2'b00) begin
                $display("ERROR: cycle %0d grant without request", cycle);
                errors = errors + 1;
            end

            check_valid <= 1'b0;
            for (c = 0; c < 2; c = c + 1) begin
                if (acc_req[c] && acc_grant[c]) begin
                    granted    = c;
                    last_grant = c;
                    check_valid <= 1'b1;
                    check_slot  <= fq_slot[c][fq_head[c] % 256];
                    check_row   <= fq_row[c][fq_head[c] % 256];
                    fq_head[c] = fq_head[c] + 1;
                    fq_gap[c]  = (fq_max_gap == 0) ? 0 : $urandom % (fq_max_gap + 1);
                end
                if (acc_req[c] && !acc_grant[c]) begin
                    // hold the request
                end else if (fq_head[c] != fq_tail[c] && fq_gap[c] == 0) begin
                    acc_req[c] <= 1'b1;
                    acc_slot[2 * c +: 2] <= 2'(fq_slot[c][fq_head[c] % 256]);
                    acc_row[4 * c +: 4]  <= 4'(fq_row[c][fq_head[c] % 256]);
                end else begin
                    acc_req[c] <= 1'b0;
                    if (fq_gap[c] > 0) begin
                        fq_gap[c] = fq_gap[c] - 1;
                    end
                end
            end
        end
    end

    // Both candidates appeared in one cycle and have stayed since.
    logic both_offered;

    always @(posedge clk) begin
        if (!rst_n) begin
            both_offered <= 1'b0;
        end else if (cand_valid != 2'b11) begin
            both_offered <= 1'b0;
        end else if (offer_go == 2'b00) begin
            both_offered <= 1'b1;
        end
    end

    // monitor of starts, reads, writes and ends
    always @(posedge clk) begin
        integer c;
        integer r;
        integer cycles;
        cycle <= cycle + 1;
        tbl_req_seen <= tbl_req;
        if (rst_n) begin
            if (enc_start != 2'b00) begin
                c = enc_start[1] ? 1 : 0;
                if (enc_start == 2'b11) begin
                    $display("ERROR: cycle %0d both channels started", cycle);
                    errors = errors + 1;
                end
                if (running) begin
                    $display("ERROR: cycle %0d start while a codeword runs", cycle);
                    errors = errors + 1;
                end
                if (tbl_req_seen) begin
                    $display("ERROR: cycle %0d codeword started ahead of a pending table access", cycle);
                    errors = errors + 1;
                end
                if (!cand_valid[c]) begin
                    $display("ERROR: cycle %0d start of channel %0d without a candidate", cycle, c);
                    errors = errors + 1;
                end
                if (cand_valid == 2'b11 && both_offered) begin
                    if (c != (($signed(cand_deadline[63:32] - cand_deadline[31:0]) < 0) ? 1 : 0)) begin
                        $display("ERROR: cycle %0d channel %0d started against the deadlines %h %h",
                                 cycle, c, cand_deadline[31:0], cand_deadline[63:32]);
                        errors = errors + 1;
                    end
                end
                running     = 1'b1;
                run_channel = c;
                run_slot    = 2 * c + int'(cand_buffer[c]);
                run_columns = int'(cand_columns[6 * c +: 6]);
                first_read  = -1;
                last_write  = -1;
                skips_seen  = 0;
                steals_seen = 0;
                started_channel[started_count % 64] = c;
                started_count = started_count + 1;
                compute_reference(run_slot, run_columns, formula_check);
                $display("  cycle %0d: start channel %0d slot %0d m=%0d (%0d entries)",
                         cycle, c, run_slot, run_columns, ref_entries);
            end

            if (stage_rd != 2'b00) begin
                if (!running || stage_rd != (run_channel == 1 ? 2'b10 : 2'b01)) begin
                    $display("ERROR: cycle %0d staging read %b outside the running codeword", cycle, stage_rd);
                    errors = errors + 1;
                end else if (stage_rd_buffer[run_channel] != run_slot[0]
                             || int'(stage_rd_column[6 * run_channel +: 6]) >= run_columns) begin
                    $display("ERROR: cycle %0d staging read of buffer %0d column %0d", cycle,
                             stage_rd_buffer[run_channel], stage_rd_column[6 * run_channel +: 6]);
                    errors = errors + 1;
                end
                if (first_read < 0) begin
                    first_read = cycle;
                end
            end

            if (dut.acc_wen) begin
                if (!running || int'(dut.acc_waddr[5:4]) != run_slot) begin
                    $display("ERROR: cycle %0d accumulator write outside the running slot", cycle);
                    errors = errors + 1;
                end
                last_write = cycle;
            end

            if (running && first_read >= 0 && acc_req != 2'b00) begin
                steals_seen = steals_seen + 1;
            end

            if (ev_table_skip) begin
                skips_seen = skips_seen + 1;
            end

            if (enc_done != 2'b00) begin
                c = enc_done[1] ? 1 : 0;
                if (!running || c != run_channel || enc_done == 2'b11) begin
                    $display("ERROR: cycle %0d unexpected done %b", cycle, enc_done);
                    errors = errors + 1;
                end
                running  = 1'b0;
                cw_count = cw_count + 1;
                if (last_write >= 0) begin
                    cycles = last_write - first_read + 1;
                    if (cycles > expect_max) begin
                        expect_max = cycles;
                    end
                end else begin
                    cycles = 0;
                end
                last_cycles  = cycles;
                last_entries = ref_entries;
                last_steals  = steals_seen;
                last_slot    = run_slot;
                $display("  cycle %0d: done channel %0d slot %0d, %0d cycles for %0d entries, %0d framer reads, %0d skipped",
                         cycle, c, run_slot, cycles, ref_entries, steals_seen, skips_seen);
                if (int'(max_cycles) != expect_max) begin
                    $display("ERROR: max_cycles %0d, measured %0d", max_cycles, expect_max);
                    errors = errors + 1;
                end
                if (skips_seen != ref_skips) begin
                    $display("ERROR: %0d skip events, expected %0d", skips_seen, ref_skips);
                    errors = errors + 1;
                end
                if (slot_touched[12 * run_slot +: 12] != ref_touched) begin
                    $display("ERROR: touched mask %b, expected %b", slot_touched[12 * run_slot +: 12], ref_touched);
                    errors = errors + 1;
                end
                if (ref_entries > 0 && cycles > ref_entries + 10 + steals_seen) begin
                    $display("ERROR: %0d cycles over the bound %0d", cycles, ref_entries + 10 + steals_seen);
                    errors = errors + 1;
                end
                for (r = 0; r < 12; r = r + 1) begin
                    slot_parity[run_slot][r] = ref_parity[r];
                    if (!ref_touched[r] && ref_parity[r] != '0) begin
                        $display("ERROR: reference row %0d untouched but not zero", r);
                        errors = errors + 1;
                    end
                end
                slot_mask[run_slot]  = ref_touched;
                slot_ready[run_slot] = 1'b1;
                slot_held[run_slot]  = 1'b0;
                if (auto_readback) begin
                    for (r = 0; r < 12; r = r + 1) begin
                        enqueue_read(run_slot / 2, run_slot, r);
                    end
                end
            end
        end
    end

    // test tasks
    task automatic wait_cycles(input integer n);
        repeat (n) @(posedge clk);
    endtask

    task automatic table_access(input bit write, input integer addr, input logic [31:0] data,
                                output logic [31:0] word);
        integer guard;
        @(negedge clk);
        tbl_req   = 1'b1;
        tbl_write = write;
        tbl_addr  = 8'(addr);
        tbl_wdata = data;
        guard = 0;
        do begin
            @(posedge clk);
            guard = guard + 1;
        end while (!tbl_ack && guard < 5000);
        if (!tbl_ack) begin
            $display("ERROR: no table acknowledge");
            errors = errors + 1;
        end
        word = tbl_rdata;
        if (write) begin
            tb_table[addr] = data;
        end
        @(negedge clk);
        tbl_req = 1'b0;
    endtask

    task automatic load_table(input integer check_back);
        logic [31:0] word;
        integer a;
        for (a = 0; a < 256; a = a + 1) begin
            table_access(1'b1, a, tb_table[a], word);
        end
        if (check_back != 0) begin
            for (a = 0; a < 256; a = a + 1) begin
                table_access(1'b0, a, 32'h0, word);
                if (word !== tb_table[a]) begin
                    $display("ERROR: table word %0d reads %h, wrote %h", a, word, tb_table[a]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Fill the next buffer of a channel and offer it once its slot is free.
    task automatic offer(input integer c, input integer m, input logic [31:0] deadline);
        integer slot;
        integer col;
        integer guard;
        guard = 0;
        while ((offer_go[c] || cand_valid[c] || slot_held[2 * c + next_buffer[c]]) && guard < 20000) begin
            @(posedge clk);
            guard = guard + 1;
        end
        slot = 2 * c + next_buffer[c];
        while (slot_reads[slot] != 0 && guard < 20000) begin
            @(posedge clk);
            guard = guard + 1;
        end
        if (guard >= 20000) begin
            $display("ERROR: slot %0d never freed", slot);
            errors = errors + 1;
        end
        for (col = 0; col < 64; col = col + 1) begin
            staging[slot][col] = (col < m) ? random_column() : '0;
        end
        slot_held[slot]   = 1'b1;
        offer_columns[c]  = 6'(m);
        offer_deadline[c] = deadline;
        offer_go[c]       = 1'b1;
    endtask

    task automatic wait_idle();
        integer guard;
        guard = 0;
        while ((running || offer_go != 2'b00 || cand_valid != 2'b00 || busy || acc_req != 2'b00
                || fq_head[0] != fq_tail[0] || fq_head[1] != fq_tail[1]) && guard < 50000) begin
            @(posedge clk);
            guard = guard + 1;
        end
        repeat (4) @(posedge clk);
        if (guard >= 50000) begin
            $display("ERROR: encoder never went idle");
            errors = errors + 1;
        end
        slot_held = 4'b0000;
    endtask

    // Table that meets the rules: every column has at least two entries,
    // columns below low_columns use rows 0 to 7 only.
    task automatic make_valid_table(input integer entries, input integer low_columns);
        integer counts [0:56];
        integer extra;
        integer col;
        integer k;
        integer a;
        for (col = 0; col < 57; col = col + 1) begin
            counts[col] = 2;
        end
        extra = entries - 114;
        while (extra > 0) begin
            col = $urandom % 57;
            if (counts[col] < 12) begin
                counts[col] = counts[col] + 1;
                extra = extra - 1;
            end
        end
        a = 0;
        for (col = 0; col < 57; col = col + 1) begin
            for (k = 0; k < counts[col]; k = k + 1) begin
                tb_table[a] = '0;
                tb_table[a][7:0]   = 8'($urandom);
                tb_table[a][11:8]  = 4'((col < low_columns) ? ($urandom % 8) : ($urandom % 12));
                tb_table[a][17:12] = 6'(col);
                tb_table[a][18]    = (k == counts[col] - 1);
                a = a + 1;
            end
        end
        tb_table[a - 1][19] = 1'b1;
        for (k = a; k < 256; k = k + 1) begin
            tb_table[k] = $urandom;
        end
    endtask

    // Any 20-bit words, columns mostly rising
    task automatic make_random_table(input bit with_last);
        integer a;
        integer col;
        col = 0;
        for (a = 0; a < 256; a = a + 1) begin
            tb_table[a] = $urandom;
            if ($urandom % 16 != 0) begin
                tb_table[a][17:12] = 6'(col);
            end
            if ($urandom % 4 == 0 && col < 63) begin
                col = col + 1;
            end
            if (!with_last || $urandom % 64 != 0) begin
                tb_table[a][19] = 1'b0;
            end
        end
    endtask

    // Reads of finished slots that are not offered again yet
    task automatic random_reads(input integer count);
        integer i;
        integer s;
        for (i = 0; i < count; i = i + 1) begin
            s = $urandom % 4;
            if (slot_ready[s] && !slot_held[s]) begin
                enqueue_read($urandom % 2, s, $urandom % 12);
            end
        end
    endtask

    task automatic expect_order(input integer first, input integer second);
        if (started_channel[(started_count - 2) % 64] != first
            || started_channel[(started_count - 1) % 64] != second) begin
            $display("ERROR: start order %0d %0d, expected %0d %0d",
                     started_channel[(started_count - 2) % 64], started_channel[(started_count - 1) % 64],
                     first, second);
            errors = errors + 1;
        end
    endtask

    // test sequence
    logic [31:0] word;
    integer a;
    integer k;
    integer n;

    initial begin
        rst_n         = 1'b0;
        offer_go      = 2'b00;
        tbl_req       = 1'b0;
        tbl_write     = 1'b0;
        tbl_addr      = '0;
        tbl_wdata     = '0;
        running       = 1'b0;
        slot_ready    = 4'b0000;
        slot_held     = 4'b0000;
        auto_readback = 1'b1;
        formula_check = 1'b1;
        last_grant    = 1;
        reads_checked = 0;
        fq_max_gap    = 3;
        cw_count      = 0;
        expect_max    = 0;
        started_count = 0;
        for (k = 0; k < 2; k = k + 1) begin
            fq_head[k] = 0;
            fq_tail[k] = 0;
            fq_gap[k]  = 0;
        end
        for (k = 0; k < 4; k = k + 1) begin
            slot_reads[k] = 0;
            slot_mask[k]  = '0;
        end

        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        @(posedge clk);
        if (busy !== 1'b0 || max_cycles !== 16'd0 || slot_touched !== 48'd0 || enc_start !== 2'b00
            || enc_done !== 2'b00 || stage_rd !== 2'b00 || tbl_ack !== 1'b0 || ev_table_skip !== 1'b0) begin
            $display("ERROR: outputs after reset");
            errors = errors + 1;
        end

        $display("TEST 1: load a full table through the window and read it back");
        make_valid_table(256, 10);
        load_table(1);

        $display("TEST 2: full codewords, no framer reads during encoding");
        offer(0, 57, 32'd1000);
        wait_idle();
        if (last_cycles > 256 + 10 || last_entries != 256) begin
            $display("ERROR: %0d cycles for %0d entries without framer reads (limit 266)", last_cycles, last_entries);
            errors = errors + 1;
        end
        $display("  full codeword without framer reads: %0d cycles", last_cycles);
        offer(1, 57, 32'd2000);
        wait_idle();

        $display("TEST 3: full codeword with 22 framer reads interleaved");
        fq_max_gap = 12;
        offer(0, 57, 32'd3000);
        @(posedge clk);
        while (!running || first_read < 0) @(posedge clk);
        for (k = 1; k < 12; k = k + 1) begin
            enqueue_read(0, 0, k);
            enqueue_read(1, 2, k);
        end
        wait_idle();
        $display("  full codeword with %0d framer reads: %0d cycles", last_steals, last_cycles);
        if (last_steals != 22 || last_cycles > 256 + 10 + 22) begin
            $display("ERROR: %0d cycles with %0d framer reads (limit 288 with 22)", last_cycles, last_steals);
            errors = errors + 1;
        end
        fq_max_gap = 3;

        $display("TEST 4: consecutive updates of one row");
        for (a = 0; a < 256; a = a + 1) tb_table[a] = $urandom;
        tb_table[0] = {12'h0, 1'b0, 1'b0, 6'd0, 4'd5, 8'd1};
        tb_table[1] = {12'h0, 1'b0, 1'b0, 6'd0, 4'd5, 8'd7};
        tb_table[2] = {12'h0, 1'b0, 1'b1, 6'd0, 4'd5, 8'd200};
        tb_table[3] = {12'h0, 1'b0, 1'b0, 6'd1, 4'd5, 8'd0};
        tb_table[4] = {12'h0, 1'b0, 1'b0, 6'd1, 4'd5, 8'd255};
        tb_table[5] = {12'h0, 1'b0, 1'b1, 6'd1, 4'd2, 8'd33};
        tb_table[6] = {12'h0, 1'b0, 1'b0, 6'd2, 4'd2, 8'd16};
        tb_table[7] = {12'h0, 1'b0, 1'b1, 6'd2, 4'd5, 8'd128};
        tb_table[8] = {12'h0, 1'b1, 1'b1, 6'd3, 4'd5, 8'd9};
        load_table(0);
        offer(0, 4, 32'd100);
        wait_idle();
        $display("  same again with a framer reading on every cycle");
        fq_max_gap = 1;
        offer(1, 4, 32'd100);
        @(posedge clk);
        while (!running || first_read < 0) @(posedge clk);
        for (k = 0; k < 8; k = k + 1) enqueue_read(k % 2, (k % 2) * 2, k % 12);
        wait_idle();
        fq_max_gap = 3;

        $display("TEST 5: shortened codeword leaves rows untouched, m = 0");
        make_valid_table(256, 10);
        load_table(0);
        offer(0, 10, 32'd500);
        wait_idle();
        if ((slot_touched[12 * last_slot +: 12] & 12'hF00) != 12'h000) begin
            $display("ERROR: rows 8 to 11 touched by a codeword of 10 columns");
            errors = errors + 1;
        end
        offer(1, 0, 32'd500);
        wait_idle();
        if (slot_touched[12 * last_slot +: 12] != 12'h000 || last_cycles != 0) begin
            $display("ERROR: m = 0 touched rows or wrote");
            errors = errors + 1;
        end
        offer(0, 1, 32'd500);
        wait_idle();

        $display("TEST 6: single-entry columns");
        for (a = 0; a < 57; a = a + 1) begin
            tb_table[a] = '0;
            tb_table[a][7:0]   = 8'($urandom);
            tb_table[a][11:8]  = 4'((a >= 10 && a < 15) ? 4 : $urandom % 12);
            tb_table[a][17:12] = 6'(a);
            tb_table[a][18]    = 1'b1;
            tb_table[a][19]    = (a == 56);
        end
        load_table(0);
        offer(1, 57, 32'd500);
        wait_idle();
        offer(0, 57, 32'd500);
        fq_max_gap = 1;
        @(posedge clk);
        while (!running) @(posedge clk);
        for (k = 0; k < 30; k = k + 1) enqueue_read(1, 2 + (k % 2), k % 12);
        wait_idle();
        fq_max_gap = 3;

        $display("TEST 7: rows and columns out of range are skipped");
        formula_check = 1'b0;
        make_valid_table(200, 0);
        for (a = 3; a < 200; a = a + 7) tb_table[a][11:8] = 4'(12 + ($urandom % 4));
        tb_table[199][19] = 1'b0;
        for (a = 200; a < 206; a = a + 1) begin
            tb_table[a] = '0;
            tb_table[a][7:0]   = 8'($urandom);
            tb_table[a][11:8]  = 4'($urandom % 12);
            tb_table[a][17:12] = 6'(57 + (a - 200));
            tb_table[a][18]    = 1'b1;
        end
        tb_table[206] = {12'h0, 1'b1, 1'b1, 6'd63, 4'd1, 8'd1};
        load_table(0);
        offer(1, 57, 32'd600);
        wait_idle();
        offer(0, 63, 32'd600);
        wait_idle();
        formula_check = 1'b1;

        $display("TEST 8: table write while encoding waits, then goes before the next start");
        make_valid_table(256, 0);
        load_table(0);
        offer(1, 57, 32'd700);
        @(posedge clk);
        while (!running) @(posedge clk);
        repeat (50) @(posedge clk);
        offer(0, 57, 32'd800);
        k = cw_count;
        n = started_count;
        word = tb_table[5];
        word[7:0] = word[7:0] + 8'd77;
        table_access(1'b1, 5, word, word);
        if (cw_count != k + 1 || started_count != n) begin
            $display("ERROR: table write acknowledged at codeword %0d start %0d, expected after codeword %0d and before start %0d",
                     cw_count, started_count, k + 1, n + 1);
            errors = errors + 1;
        end
        wait_idle();

        $display("TEST 9: earliest deadline first, ties and wrap");
        offer(0, 20, 32'd5000);
        offer(1, 20, 32'd4000);
        wait_idle();
        expect_order(1, 0);
        offer(0, 20, 32'd6000);
        offer(1, 20, 32'd6000);
        wait_idle();
        expect_order(0, 1);
        offer(0, 20, 32'hFFFF_FFF0);
        offer(1, 20, 32'h0000_0010);
        wait_idle();
        expect_order(0, 1);
        offer(0, 20, 32'h0000_0010);
        offer(1, 20, 32'hFFFF_FFF0);
        wait_idle();
        expect_order(1, 0);

        $display("TEST 10: channel order, both channels streaming, random tables");
        formula_check = 1'b0;
        fq_max_gap = 6;
        for (n = 0; n < 6; n = n + 1) begin
            make_random_table(n % 3 != 2);
            load_table(0);
            for (k = 0; k < 4; k = k + 1) begin
                offer(k % 2, $urandom % 64, 32'd9000 + $urandom % 2000);
                random_reads(10);
            end
            wait_idle();
        end
        formula_check = 1'b1;

        $display("TEST 11: 256 entries without a last flag stop after address 255");
        make_valid_table(256, 0);
        tb_table[255][19] = 1'b0;
        load_table(0);
        offer(0, 57, 32'd100);
        wait_idle();
        if (last_entries != 256) begin
            $display("ERROR: %0d entries processed", last_entries);
            errors = errors + 1;
        end

        repeat (10) @(posedge clk);
        $display("%0d codewords, %0d framer reads checked, max_cycles %0d", cw_count, reads_checked, max_cycles);
        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL: %0d errors", errors);
            $fatal(1, "encoder unit test failed");
        end
    end

    // watchdog
    always @(posedge clk) begin
        if (cycle > TIMEOUT) begin
            $display("FAIL: time-out at cycle %0d", cycle);
            $fatal(1, "encoder unit test timed out");
        end
    end

endmodule

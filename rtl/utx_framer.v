// Burst framer

module utx_framer #(
    parameter CHANNEL = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pma_rst_in_core,
    input  wire [7:0]   cfg_sp_words,

    input  wire         burst_start,
    output reg          burst_end,
    output reg          burst_abort,

    input  wire         tx_valid,
    input  wire         tx_buffer,
    input  wire [5:0]   tx_columns,
    input  wire         tx_last,
    output reg          tx_start,
    output reg  [5:0]   tx_column_read,
    output reg          tx_info_done,
    output reg          tx_parity_done,

    output reg          fr_rd,
    output wire         fr_rd_buffer,
    output wire [5:0]   fr_rd_column,
    input  wire [255:0] fr_rd_data,

    output reg          acc_req,
    output wire [1:0]   acc_slot,
    output wire [3:0]   acc_row,
    input  wire         acc_grant,
    input  wire [255:0] acc_rdata,
    input  wire [11:0]  slot_touched_a,
    input  wire [11:0]  slot_touched_b,

    input  wire         fifo_almost_full,
    output reg          emit_valid,
    output reg  [63:0]  emit_data,
    output reg          emit_scramble,
    output wire         emit_first,
    output reg          emit_last,

    output wire         active,
    output wire         discard_owed,
    output reg          ev_late,
    output reg          ev_abort,
    output reg          ev_codeword
);

    localparam [63:0] SYNC_WORD = 64'h3C3C_A5A5_C3C3_5A5A;
    localparam [63:0] BURST_DELIMITER = 64'hB32D_9A1E_C4F7_0E85;
    localparam [63:0] END_DELIMITER = 64'h4CD2_65E1_3B08_F17A;
    localparam [3:0]  LAST_ROW = 4'd11;

    localparam [2:0] S_IDLE = 3'd0;
    localparam [2:0] S_SYNC = 3'd1;
    localparam [2:0] S_DELIM = 3'd2;
    localparam [2:0] S_NEXT = 3'd3;
    localparam [2:0] S_FETCH = 3'd4;
    localparam [2:0] S_CAPTURE = 3'd5;
    localparam [2:0] S_WORDS = 3'd6;
    localparam [2:0] S_END = 3'd7;

    reg  [2:0]   state;
    reg  [7:0]   sync_left;
    reg          first_pending;
    reg          start_pending;
    reg  [2:0]   cut_count;
    reg          burst_cut;
    reg          last_taken;
    reg  [2:0]   discard_count;
    reg          start_delayed;
    reg          info_owed;
    reg          parity_owed;

    reg          cw_buffer;
    reg  [5:0]   cw_columns;
    reg          cw_last;
    reg          in_parity;
    reg  [5:0]   unit_index;
    reg          column_last;
    reg  [1:0]   word;
    reg          zero_row;
    reg  [255:0] hold;
    reg  [63:0]  hold_word;

    wire         abort;
    wire         start_now;
    wire         start_hold;
    wire         start_cut;
    wire         cut_retire;
    wire         take;
    wire         late;
    wire         discard;
    wire         discard_more;
    wire         discard_less;
    wire         word_done;
    wire         unit_done;
    wire         codeword_done;
    wire         buffer_now;
    wire [15:0]  touched;

    reg          next_is_row;
    reg  [5:0]   next_index;

    // Abort a running burst while the pma reset is seen
    assign abort = state != S_IDLE && pma_rst_in_core;

    // Begin a start at once, hold it as the one pending start, or cut it
    // A start that finds cut starts waiting is cut too, so that starts are always
    // held and cut in grant order.
    assign start_now = burst_start && state == S_IDLE && !start_pending && cut_count == 3'd0;
    assign start_hold = burst_start && cut_count == 3'd0 && (state == S_IDLE ? start_pending : !start_pending);
    assign start_cut = burst_start && !start_now && !start_hold;

    // End one cut start a cycle, once every burst ahead of it has ended
    assign cut_retire = state == S_IDLE && !start_pending && cut_count != 3'd0;

    // Wait two cycles after each tx_start for tx_valid to show the next codeword
    assign take = state == S_NEXT && !abort && tx_valid && !tx_start && !start_delayed && discard_count == 3'd0;
    assign late = state == S_NEXT && !abort && !take;

    // Discard codewords of cut bursts, one at a time, between codewords sent
    // A burst counts once: a late burst that a pma reset then aborts adds nothing more.
    assign discard = discard_count != 3'd0 && tx_valid && !tx_start && !start_delayed && !parity_owed;
    assign discard_less = discard && tx_last;
    assign discard_more = late
                       || (abort && !last_taken && !burst_cut)
                       || (state == S_IDLE && (start_now || start_pending) && pma_rst_in_core)
                       || cut_retire;

    assign word_done = state == S_WORDS && !fifo_almost_full && !pma_rst_in_core;
    assign unit_done = word_done && word == 2'd3;
    assign codeword_done = unit_done && in_parity && unit_index[3:0] == LAST_ROW;

    assign buffer_now = state == S_NEXT ? tx_buffer : cw_buffer;
    assign touched = {4'h0, buffer_now ? slot_touched_b : slot_touched_a};

    // Choose the unit that follows
    always @(*) begin
        if (state == S_NEXT) begin
            next_is_row = tx_columns == 6'd0;
            next_index = tx_columns == 6'd0 ? 6'd1 : 6'd0;
        end else if (!in_parity && !column_last) begin
            next_is_row = 1'b0;
            next_index = unit_index + 6'd1;
        end else if (!in_parity) begin
            next_is_row = 1'b1;
            next_index = 6'd1;
        end else begin
            next_is_row = 1'b1;
            next_index = unit_index + 6'd1;
        end
    end

    // Emit one word a cycle while the FIFO has room
    always @(*) begin
        case (word)
            2'd0: hold_word = hold[63:0];
            2'd1: hold_word = hold[127:64];
            2'd2: hold_word = hold[191:128];
            default: hold_word = hold[255:192];
        endcase
    end

    always @(*) begin
        emit_valid = 1'b0;
        emit_scramble = 1'b0;
        emit_last = 1'b0;
        emit_data = SYNC_WORD;
        case (state)
            S_SYNC: begin
                emit_valid = 1'b1;
            end
            S_DELIM: begin
                emit_valid = 1'b1;
                emit_data = BURST_DELIMITER;
            end
            S_WORDS: begin
                emit_valid = 1'b1;
                emit_scramble = 1'b1;
                emit_data = zero_row ? 64'h0 : hold_word;
            end
            S_END: begin
                emit_valid = 1'b1;
                emit_last = 1'b1;
                emit_data = END_DELIMITER;
            end
            default: begin
                emit_valid = 1'b0;
            end
        endcase
        if (fifo_almost_full || pma_rst_in_core)
            emit_valid = 1'b0;
    end

    assign emit_first = first_pending;

    // Burst sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            start_pending <= 1'b0;
            first_pending <= 1'b0;
            burst_cut <= 1'b0;
            last_taken <= 1'b0;
            info_owed <= 1'b0;
            parity_owed <= 1'b0;
            fr_rd <= 1'b0;
            acc_req <= 1'b0;
            burst_end <= 1'b0;
            burst_abort <= 1'b0;
            tx_start <= 1'b0;
            tx_info_done <= 1'b0;
            tx_parity_done <= 1'b0;
            ev_late <= 1'b0;
            ev_abort <= 1'b0;
            ev_codeword <= 1'b0;
        end else begin
            burst_end <= 1'b0;
            burst_abort <= 1'b0;
            tx_start <= 1'b0;
            tx_info_done <= 1'b0;
            tx_parity_done <= 1'b0;
            ev_late <= 1'b0;
            ev_abort <= 1'b0;
            ev_codeword <= 1'b0;
            fr_rd <= 1'b0;

            if (emit_valid)
                first_pending <= 1'b0;

            if (discard) begin
                tx_start <= 1'b1;
                tx_info_done <= 1'b1;
                tx_parity_done <= 1'b1;
            end

            if (abort) begin
                state <= S_IDLE;
                burst_end <= 1'b1;
                burst_abort <= 1'b1;
                ev_abort <= 1'b1;
                acc_req <= 1'b0;
                info_owed <= 1'b0;
                parity_owed <= 1'b0;
                if (info_owed)
                    tx_info_done <= 1'b1;
                if (parity_owed)
                    tx_parity_done <= 1'b1;
            end else begin
                case (state)
                    S_IDLE: begin
                        if (start_now || start_pending) begin
                            start_pending <= 1'b0;
                            if (pma_rst_in_core) begin
                                burst_end <= 1'b1;
                                burst_abort <= 1'b1;
                                ev_abort <= 1'b1;
                            end else begin
                                state <= cfg_sp_words == 8'd0 ? S_DELIM : S_SYNC;
                                first_pending <= 1'b1;
                                burst_cut <= 1'b0;
                                last_taken <= 1'b0;
                            end
                        end else if (cut_retire) begin
                            burst_end <= 1'b1;
                            burst_abort <= 1'b1;
                            ev_late <= 1'b1;
                        end
                    end

                    S_SYNC: begin
                        if (emit_valid && sync_left == 8'd1)
                            state <= S_DELIM;
                    end

                    S_DELIM: begin
                        if (emit_valid)
                            state <= S_NEXT;
                    end

                    S_NEXT: begin
                        if (take) begin
                            tx_start <= 1'b1;
                            last_taken <= tx_last;
                            parity_owed <= 1'b1;
                            info_owed <= tx_columns != 6'd0;
                            tx_info_done <= tx_columns == 6'd0;
                        end else begin
                            state <= S_END;
                            burst_cut <= 1'b1;
                            ev_late <= 1'b1;
                        end
                    end

                    S_FETCH: begin
                        if (!in_parity || acc_grant) begin
                            state <= S_CAPTURE;
                            acc_req <= 1'b0;
                        end
                    end

                    S_CAPTURE: begin
                        state <= S_WORDS;
                        if (!in_parity && column_last) begin
                            tx_info_done <= 1'b1;
                            info_owed <= 1'b0;
                        end
                        if (in_parity && unit_index[3:0] == LAST_ROW) begin
                            tx_parity_done <= 1'b1;
                            parity_owed <= 1'b0;
                        end
                    end

                    S_WORDS: begin
                        if (codeword_done) begin
                            ev_codeword <= 1'b1;
                            state <= cw_last ? S_END : S_NEXT;
                        end
                    end

                    default: begin
                        if (emit_valid) begin
                            state <= S_IDLE;
                            burst_end <= 1'b1;
                            burst_abort <= burst_cut;
                        end
                    end
                endcase

                // Start the next unit: a column read, a parity row read, or a zero row
                if (take || (unit_done && !codeword_done)) begin
                    if (!next_is_row) begin
                        state <= S_FETCH;
                        fr_rd <= 1'b1;
                    end else if (touched[next_index[3:0]]) begin
                        state <= S_FETCH;
                        acc_req <= 1'b1;
                    end else begin
                        state <= S_WORDS;
                        if (next_index[3:0] == LAST_ROW) begin
                            tx_parity_done <= 1'b1;
                            parity_owed <= 1'b0;
                        end
                    end
                end
            end

            // The pending slot frees as the held start begins, so a start in that cycle takes it
            if (start_hold)
                start_pending <= 1'b1;
        end
    end

    // Address staging and the accumulator straight from the unit registers
    assign fr_rd_buffer = cw_buffer;
    assign fr_rd_column = unit_index;
    assign acc_slot = {CHANNEL != 0, cw_buffer};
    assign acc_row = unit_index[3:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            cw_buffer <= 1'b0;
            unit_index <= 6'd0;
        end else begin
            if (take)
                cw_buffer <= tx_buffer;
            if (take || (unit_done && !codeword_done))
                unit_index <= next_index;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            cw_columns <= tx_columns;
            cw_last <= tx_last;
        end
    end

    always @(posedge clk) begin
        if (take || (unit_done && !codeword_done)) begin
            in_parity <= next_is_row;
            zero_row <= next_is_row && !touched[next_index[3:0]];
            word <= next_is_row && next_index[3:0] == 4'd1 ? 2'd2 : 2'd0;
        end else if (state == S_CAPTURE) begin
            zero_row <= 1'b0;
        end else if (word_done) begin
            word <= word + 2'd1;
        end
    end

    // Flag the last column one cycle after the index changes
    always @(posedge clk) begin
        column_last <= (unit_index + 6'd1) == cw_columns;
    end

    always @(posedge clk) begin
        if (state == S_CAPTURE) begin
            if (in_parity)
                hold <= acc_rdata;
            else
                hold <= fr_rd_data;
        end
    end

    always @(posedge clk) begin
        if (state == S_IDLE)
            sync_left <= cfg_sp_words;
        else if (state == S_SYNC && emit_valid)
            sync_left <= sync_left - 8'd1;
    end

    // Columns read from the buffer being sent
    always @(posedge clk) begin
        if (!rst_n)
            tx_column_read <= 6'd0;
        else if (take)
            tx_column_read <= 6'd0;
        else if (fr_rd)
            tx_column_read <= tx_column_read + 6'd1;
    end

    // Cut starts that wait behind the running or pending burst
    always @(posedge clk) begin
        if (!rst_n)
            cut_count <= 3'd0;
        else if (start_cut && !cut_retire)
            cut_count <= cut_count + 3'd1;
        else if (cut_retire && !start_cut)
            cut_count <= cut_count - 3'd1;
    end

    // Cut bursts whose last codeword is still to be discarded
    always @(posedge clk) begin
        if (!rst_n)
            discard_count <= 3'd0;
        else if (discard_more && !discard_less)
            discard_count <= discard_count + 3'd1;
        else if (discard_less && !discard_more)
            discard_count <= discard_count - 3'd1;
    end

    // Every cut burst holds a queue entry of its channel, so the two counts
    // together never pass the queue depth of four grants.
    always @(posedge clk) begin
        if (rst_n) begin
            assert ({1'b0, cut_count} + {1'b0, discard_count} <= 4'd4)
                else $error("channel %0d holds %0d cut starts and %0d cut bursts, more than its queue", CHANNEL, cut_count, discard_count);
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            start_delayed <= 1'b0;
        else
            start_delayed <= tx_start;
    end

    assign active = state != S_IDLE || start_pending || cut_count != 3'd0 || discard_count != 3'd0 || parity_owed;
    assign discard_owed = discard_count != 3'd0;

endmodule

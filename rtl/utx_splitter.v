// Envelope splitter

module utx_splitter #(
    parameter QUEUE_BITS  = 5,
    parameter CREDIT_INIT = 442
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    cfg_enable,

    input  wire                    mac_valid,
    input  wire [131:0]            mac_data,
    output reg                     mac_ready,
    output reg  [15:0]             mac_llid,

    input  wire [1:0]              data_valid,
    input  wire [63:0]             data_start,
    input  wire [31:0]             data_llid,
    input  wire [31:0]             data_capacity,
    input  wire [1:0]              data_open,
    input  wire [1:0]              data_abort,
    output reg  [1:0]              data_done,

    input  wire [2*QUEUE_BITS-1:0] queue_free,
    output reg  [3:0]              write_count,
    output wire [102:0]            write_entry0,
    output wire [102:0]            write_entry1,

    input  wire [3:0]              credit_deleted,
    input  wire [3:0]              idle_read,
    input  wire [15:0]             credit_take,
    input  wire [17:0]             credit_free,
    input  wire [1:0]              credit_settled,

    output wire [1:0]              env_wake
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] DATA    = 2'd1;
    localparam [1:0] ENDMARK = 2'd2;
    localparam [1:0] GAP     = 2'd3;

    localparam [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};

    // Bring a place count from -443 to 880 back into 0 to 219
    function automatic [7:0] used_wrap(input signed [11:0] places);
        reg signed [11:0] wrapped;
        begin
            if (places < -12'sd220)
                wrapped = places + 12'sd440;
            else if (places < 12'sd0)
                wrapped = places + 12'sd220;
            else if (places >= 12'sd660)
                wrapped = places - 12'sd660;
            else if (places >= 12'sd440)
                wrapped = places - 12'sd440;
            else if (places >= 12'sd220)
                wrapped = places - 12'sd220;
            else
                wrapped = places;
            used_wrap = wrapped[7:0];
        end
    endfunction

    // envelope sequencing
    reg [1:0]  phase;
    reg [1:0]  gap_count;
    reg        env_channel;
    reg [9:0]  env_left;
    reg        env_last;
    reg        env_closes;
    reg [1:0]  open_wait;

    // idle blocks written to each queue whose deletion the choice has not yet seen
    reg [QUEUE_BITS-1:0] idle_queued [0:1];
    reg [1:0]  seen_wait [0:1];
    wire [1:0] unseen;
    reg        hold_seen;

    // whole-envelope charge, applied at the edge after the open or the cut
    reg        reserve_channel;
    reg [9:0]  reserve_places;
    reg [9:0]  refund_places;

    // write stage into the queue
    reg        stage_channel;
    reg [1:0]  stage_count;
    reg [1:0]  stage_written;
    reg        stage_mac;
    reg [65:0] stage_block0;
    reg [65:0] stage_block1;
    reg [31:0] stage_side;
    reg        stage_header;
    reg        stage_first;
    reg        stage_last;
    reg        stage_endmark;
    reg        stage_idle0;
    reg        stage_idle1;

    // stream position
    reg [29:0] position;
    reg [1:0]  stage_nonidle;

    // per-channel grant state
    reg [1:0]  loaded;
    reg [1:0]  first;
    reg [15:0] remaining [0:1];
    reg [15:0] llid [0:1];
    reg [31:0] start [0:1];
    reg signed [11:0] credit [0:1];
    reg signed [10:0] credit_return [0:1];
    reg [31:0] codeword_due [0:1];

    // places of the open codeword taken, and the part still to come
    reg [7:0]  codeword_used [0:1];
    wire [8:0] codeword_lack [0:1];

    // grant ends whose closing codeword the credit has not yet been charged for
    reg [2:0]  unsettled [0:1];
    reg [1:0]  settle_seen;

    // choice pipeline
    reg [1:0]  pick_ready;
    reg [9:0]  pick_min [0:1];
    reg [17:0] pick_surplus [0:1];
    reg [8:0]  pick_lack [0:1];
    reg        pick_due1;
    reg [1:0]  choice_ready;
    reg [9:0]  choice_length [0:1];
    reg [1:0]  choice_last;
    reg [1:0]  choice_closes;
    reg        choice_prefer1;

    wire transfer = mac_valid & mac_ready;

    // queue room for the envelope's channel, counting the stage not yet written
    wire [QUEUE_BITS-1:0] env_free = env_channel ? queue_free[2*QUEUE_BITS-1:QUEUE_BITS] : queue_free[QUEUE_BITS-1:0];
    wire [2:0] env_staged = (stage_channel == env_channel) ? {1'b0, stage_count} : 3'd0;
    wire room_idle = {1'b0, env_free} >= ({{(QUEUE_BITS-2){1'b0}}, env_staged} + 'd2);
    wire room_transfer = {1'b0, env_free} >= ({{(QUEUE_BITS-2){1'b0}}, env_staged} + 'd4);
    wire room_marker = {1'b0, env_free} >= ({{(QUEUE_BITS-2){1'b0}}, env_staged} + 'd1);
    wire env_abort = env_channel ? data_abort[1] : data_abort[0];

    // idle flags of the staged blocks, compared at the port
    wire idle0 = stage_mac & stage_idle0;
    wire idle1 = stage_mac & stage_idle1;

    assign write_entry0 = {idle0, stage_endmark, 1'b0, stage_first, stage_header, stage_side, stage_block0};
    assign write_entry1 = {idle1, 1'b0, stage_last, 1'b0, 1'b0, stage_side, stage_block1};

    // choice between the two channels
    wire [1:0] abort_pending = loaded & data_abort;
    wire [1:0] room_header;
    wire [1:0] candidate;
    wire [1:0] cap_on;
    wire       hold;
    wire [1:0] allowed = candidate & {2{~hold}};
    wire       chosen = allowed[1] & (~allowed[0] | choice_prefer1);
    wire       marker_channel = ~abort_pending[0];
    wire       gap_done = gap_count == 2'd0;
    wire       open_done = open_wait == 2'd0;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_pick
            wire [2:0] staged = (stage_channel == c) ? {1'b0, stage_count} : 3'd0;
            assign room_header[c] = {1'b0, queue_free[QUEUE_BITS*c+QUEUE_BITS-1:QUEUE_BITS*c]} >= ({{(QUEUE_BITS-2){1'b0}}, staged} + 'd1);
            assign candidate[c] = choice_ready[c] & loaded[c] & ~data_abort[c] & data_open[c] & room_header[c];
        end
    endgenerate

    // Cap an envelope at 105 places (104 blocks and the header) while the other channel holds
    // places (its credit is below CREDIT_INIT), that is while it has codewords that a burst
    // still sends or fills, so that the envelope cannot hold the MAC stream long enough to
    // make such a codeword late. A channel whose other channel is drained fills a first
    // codeword in one envelope.
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_cap
            assign cap_on[c] = (credit[1-c] < $signed(CREDIT_INIT[11:0])) & (credit[c] > 12'sd105);
        end
    endgenerate

    // Keep a channel's trunk awake from the cycle of its envelope's choice until its queue level holds the wake
    // A time load can close the lead window, and with it the grant's own wake, after the choice
    // has been taken from the window's history. The queue runs on the channel trunk, so it would
    // then miss the envelope's first entries. The wake covers the two cycles after the last
    // staged entries, since the next envelope can open in the cycle after the last transfer.
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_wake
            assign env_wake[c] = candidate[c] | abort_pending[c] | ((phase != IDLE) & (env_channel == c))
                                 | ((stage_count != 2'd0) & (stage_channel == c)) | stage_written[c];
        end
    endgenerate

    // envelope header block
    // The position adds the non-idle blocks of the last two transfers, which it does not yet hold
    // when an envelope opens in the cycle after the previous one's last transfer.
    wire [9:0]  header_length = choice_length[chosen];
    wire [29:0] header_position = position + {28'd0, stage_nonidle} + {29'd0, stage_mac & ~idle0} + {29'd0, stage_mac & ~idle1};
    wire [65:0] header_block = {header_position, header_length, llid[chosen], 8'hC3, 2'b01};


    // stage A: bounds per channel, and which goes first
    always @(posedge clk) begin
        for (int i = 0; i < 2; i = i + 1) begin
            // both bounds are formed beside each other and the cap selects one, so that the
            // cap's compares do not stand in front of the subtraction
            if (cap_on[i]) begin
                pick_min[i] <= (remaining[i] < 16'd105) ? remaining[i][9:0] : 10'd105;
                pick_surplus[i] <= {2'b00, remaining[i]} - 18'd105;
            end else begin
                pick_min[i] <= ($signed({2'b00, remaining[i]}) < $signed({{6{credit[i][11]}}, credit[i]})) ? remaining[i][9:0] : credit[i][9:0];
                pick_surplus[i] <= {2'b00, remaining[i]} - {{6{credit[i][11]}}, credit[i]};
            end
        end
        pick_lack[0] <= codeword_lack[0];
        pick_lack[1] <= codeword_lack[1];
        pick_due1 <= $signed(codeword_due[1] - codeword_due[0]) < 32'sd0;
    end

    // Order the channels' next envelopes
    // One that ends a codeword left a place or two short by idle deletion goes first, then one
    // that closes its channel's open codeword, then the one whose open codeword is due first on
    // its lane. A running codeword's last places then wait for at most the envelope in progress
    // and a closing envelope of a codeword due earlier, and a next grant's first codeword is not
    // held back by the other channel's envelopes of later codewords.
    wire [9:0] next_length [0:1];
    wire [1:0] next_last;
    wire [1:0] closes;
    wire [1:0] remainder;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_order
            assign next_length[c] = (pick_min[c] - 10'd1) & 10'h3FE;
            assign next_last[c] = $signed(pick_surplus[c]) <= (pick_min[c][0] ? 18'sd2 : 18'sd1);
            assign closes[c] = ({1'b0, pick_lack[c]} <= next_length[c] + 10'd1) | next_last[c];
            assign remainder[c] = closes[c] & ~next_last[c] & (pick_lack[c] <= 9'd2);
        end
    endgenerate

    // stage B: envelope length, last flag and order
    always @(posedge clk) begin
        // A remainder takes three places, so that it holds the stream for one transfer
        for (int i = 0; i < 2; i = i + 1) begin
            choice_length[i] <= remainder[i] ? 10'd2 : next_length[i];
            choice_last[i] <= next_last[i];
        end
        choice_closes <= closes;
        if (remainder[0] != remainder[1])
            choice_prefer1 <= remainder[1];
        else if (closes[0] != closes[1])
            choice_prefer1 <= closes[1];
        else
            choice_prefer1 <= pick_due1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_ready <= 2'b00;
            choice_ready <= 2'b00;
        end else begin
            for (int i = 0; i < 2; i = i + 1) begin
                pick_ready[i] <= loaded[i] & (remaining[i] >= 16'd3) & (credit[i] >= 12'sd3) & (unsettled[i] == 3'd0)
                                 & ((credit[i] >= 12'sd48)
                                    | ($signed({2'b00, remaining[i]}) <= $signed({{6{credit[i][11]}}, credit[i]}))
                                    | ($signed({3'b000, codeword_lack[i]}) <= credit[i]));
            end
            choice_ready <= pick_ready;
        end
    end

    // envelope sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            gap_count <= 2'd0;
            mac_ready <= 1'b0;
            mac_llid <= 16'd0;
            env_channel <= 1'b0;
            env_left <= 10'd0;
            env_last <= 1'b0;
            env_closes <= 1'b0;
            open_wait <= 2'd0;
            reserve_places <= 10'd0;
            refund_places <= 10'd0;
            stage_count <= 2'd0;
            stage_mac <= 1'b0;
            write_count <= 4'd0;
            data_done <= 2'b00;
            loaded <= 2'b00;
            first <= 2'b00;
        end else begin
            stage_count <= 2'd0;
            stage_mac <= 1'b0;
            reserve_places <= 10'd0;
            refund_places <= 10'd0;
            write_count <= 4'd0;
            data_done <= 2'b00;
            mac_ready <= 1'b0;

            // Open no envelope before the fourth edge after the last open, when the choice
            // pipeline has seen that envelope's charge.
            if (!open_done)
                open_wait <= open_wait - 2'd1;

            // load a new data grant
            for (int i = 0; i < 2; i = i + 1) begin
                if (data_valid[i] & ~loaded[i] & ~data_done[i]) begin
                    loaded[i] <= 1'b1;
                    first[i] <= 1'b1;
                end
            end

            // Select the channel's write count with an if, not a variable
            // part-select, which some netlist readers turn into a negative shift.
            case (phase)
                IDLE: begin
                    if (abort_pending != 2'b00) begin
                        if (room_header[marker_channel]) begin
                            stage_channel <= marker_channel;
                            stage_count <= 2'd1;
                            if (marker_channel)
                                write_count[3:2] <= 2'd1;
                            else
                                write_count[1:0] <= 2'd1;
                            data_done[marker_channel] <= 1'b1;
                            loaded[marker_channel] <= 1'b0;
                            phase <= GAP;
                            gap_count <= 2'd2;
                        end
                    end else if (cfg_enable & gap_done & open_done & (allowed != 2'b00)) begin
                        env_channel <= chosen;
                        env_left <= choice_length[chosen];
                        env_last <= choice_last[chosen];
                        env_closes <= choice_closes[chosen] & ~choice_last[chosen];
                        mac_llid <= llid[chosen];
                        reserve_channel <= chosen;
                        reserve_places <= choice_length[chosen] + 10'd1;
                        open_wait <= 2'd3;
                        stage_channel <= chosen;
                        stage_count <= 2'd1;
                        if (chosen)
                            write_count[3:2] <= 2'd1;
                        else
                            write_count[1:0] <= 2'd1;
                        first[chosen] <= 1'b0;
                        phase <= DATA;
                    end
                end
                DATA: begin
                    if (transfer) begin
                        stage_channel <= env_channel;
                        stage_count <= 2'd2;
                        stage_mac <= 1'b1;
                        if (env_channel)
                            write_count[3:2] <= 2'd2;
                        else
                            write_count[1:0] <= 2'd2;
                        env_left <= env_left - 10'd2;
                        if (env_left == 10'd2) begin
                            phase <= IDLE;
                            if (env_last) begin
                                data_done[env_channel] <= 1'b1;
                                loaded[env_channel] <= 1'b0;
                            end
                        end else begin
                            mac_ready <= cfg_enable & ~env_abort & room_transfer;
                        end
                    end else if (env_abort) begin
                        reserve_channel <= env_channel;
                        refund_places <= env_left;
                        phase <= ENDMARK;
                    end else begin
                        mac_ready <= cfg_enable & room_idle;
                    end
                end
                ENDMARK: begin
                    if (room_marker) begin
                        stage_channel <= env_channel;
                        stage_count <= 2'd1;
                        if (env_channel)
                            write_count[3:2] <= 2'd1;
                        else
                            write_count[1:0] <= 2'd1;
                        data_done[env_channel] <= 1'b1;
                        loaded[env_channel] <= 1'b0;
                        phase <= GAP;
                        gap_count <= 2'd2;
                    end
                end
                default: begin
                    if (gap_done) begin
                        phase <= IDLE;
                    end else begin
                        gap_count <= gap_count - 2'd1;
                    end
                end
            endcase
        end
    end

    // Hold every envelope after a closing one until the choice has seen its channel's deletions
    // An idle block is deleted or kept when the deleter reads it, behind the entries queued ahead
    // of it, and a deletion reaches the choice's order four edges later and its candidacy five. A
    // closing envelope whose idle blocks are still unread may have left its codeword a place or
    // two short, and the remainder must go before any other envelope. No envelope opens until the
    // channel's queue holds no unread idle block and the choice has seen the last deletion, so
    // that the order is formed from the codeword's true count. The hold then lasts while that
    // channel's queue has no entry free for a header, so that a remainder can open.
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_unseen
            wire [1:0] staged_idle = (stage_channel == c) ? ({1'b0, idle0} + {1'b0, idle1}) : 2'd0;
            assign unseen[c] = (staged_idle != 2'd0) | (idle_queued[c] != {QUEUE_BITS{1'b0}}) | (seen_wait[c] != 2'd0);

            always @(posedge clk) begin
                if (!rst_n) begin
                    idle_queued[c] <= {QUEUE_BITS{1'b0}};
                    seen_wait[c] <= 2'd0;
                end else begin
                    idle_queued[c] <= idle_queued[c] + {{(QUEUE_BITS-2){1'b0}}, staged_idle}
                                      - {{(QUEUE_BITS-2){1'b0}}, idle_read[2*c+1:2*c]};
                    if (credit_deleted[2*c+1:2*c] != 2'd0)
                        seen_wait[c] <= 2'd3;
                    else if (seen_wait[c] != 2'd0)
                        seen_wait[c] <= seen_wait[c] - 2'd1;
                end
            end
        end
    endgenerate

    assign hold = env_closes & (unseen[env_channel] | (hold_seen & ~room_header[env_channel]));

    always @(posedge clk) begin
        if (!rst_n)
            hold_seen <= 1'b0;
        else
            hold_seen <= hold;
    end

    // staged entries: header, two MAC blocks or an end marker
    always @(posedge clk) begin
        stage_header <= 1'b0;
        stage_first <= 1'b0;
        stage_last <= 1'b0;
        stage_endmark <= 1'b0;
        case (phase)
            IDLE: begin
                if (abort_pending != 2'b00) begin
                    stage_endmark <= 1'b1;
                    stage_side <= start[marker_channel];
                    stage_block0 <= 66'd0;
                end else begin
                    stage_header <= 1'b1;
                    stage_first <= first[chosen];
                    stage_side <= start[chosen];
                    stage_block0 <= header_block;
                end
            end
            DATA: begin
                stage_idle0 <= mac_data[65:0] == IDLE_BLOCK;
                stage_idle1 <= mac_data[131:66] == IDLE_BLOCK;
                stage_block0 <= mac_data[65:0];
                stage_block1 <= mac_data[131:66];
                stage_last <= env_last & (env_left == 10'd2);
                stage_side <= start[env_channel];
            end
            default: begin
                stage_endmark <= 1'b1;
                stage_side <= start[env_channel];
                stage_block0 <= 66'd0;
            end
        endcase
    end

    // entries written into each queue at the last edge
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_written <= 2'b00;
        end else begin
            for (int i = 0; i < 2; i = i + 1) begin
                stage_written[i] <= (stage_count != 2'd0) & (stage_channel == i[0]);
            end
        end
    end

    // position counts the non-idle MAC blocks taken
    always @(posedge clk) begin
        if (!rst_n) begin
            position <= 30'd0;
            stage_nonidle <= 2'd0;
        end else begin
            stage_nonidle <= {1'b0, stage_mac & ~idle0} + {1'b0, stage_mac & ~idle1};
            position <= position + {28'd0, stage_nonidle};
        end
    end

    // per-channel grant state, charged with each envelope after its open
    always @(posedge clk) begin
        for (int i = 0; i < 2; i = i + 1) begin
            if (data_valid[i] & ~loaded[i] & ~data_done[i]) begin
                remaining[i] <= data_capacity[16*i+:16];
                llid[i] <= data_llid[16*i+:16];
                start[i] <= data_start[32*i+:32];
            end else if (reserve_channel == i[0]) begin
                remaining[i] <= remaining[i] - {6'd0, reserve_places};
            end
        end
    end

    // credit: returns summed a cycle ahead, envelopes charged whole and cut ones refunded
    always @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 2; i = i + 1) begin
                credit[i] <= CREDIT_INIT[11:0];
                credit_return[i] <= 11'sd0;
            end
        end else begin
            for (int i = 0; i < 2; i = i + 1) begin
                credit_return[i] <= $signed({9'd0, credit_deleted[2*i+:2]})
                                    + $signed({2'b00, credit_free[9*i+:9]})
                                    - $signed({3'b000, credit_take[8*i+:8]});
                credit[i] <= credit[i] + {credit_return[i][10], credit_return[i]}
                             - ((reserve_channel == i[0]) ? {2'd0, reserve_places} : 12'd0)
                             + ((reserve_channel == i[0]) ? {2'd0, refund_places} : 12'd0);
            end
        end
    end

    // Count the open codeword's places as the credit charges them: each envelope's header and
    // blocks from its open, less idles deleted and the blocks that a cut envelope did not take,
    // plus the empty places of a closed short codeword, modulo 220. An envelope may open below
    // the minimum credit when it can close that codeword, so that a codeword never waits for
    // the next buffer's reads.
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_lack
            assign codeword_lack[c] = 9'd220 - {1'b0, codeword_used[c]};
        end
    endgenerate

    wire signed [11:0] used_sum [0:1];
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_used
            assign used_sum[c] = $signed({4'b0000, codeword_used[c]}) + $signed({4'b0000, credit_take[8*c+:8]})
                                 - $signed({10'd0, credit_deleted[2*c+:2]})
                                 + ((reserve_channel == c[0]) ? $signed({2'd0, reserve_places}) : 12'sd0)
                                 - ((reserve_channel == c[0]) ? $signed({2'd0, refund_places}) : 12'sd0);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 2; i = i + 1) begin
                codeword_used[i] <= 8'd0;
            end
        end else begin
            for (int i = 0; i < 2; i = i + 1) begin
                codeword_used[i] <= used_wrap(used_sum[i]);
            end
        end
    end

    // Move the open codeword's lane time by one codeword for each 220 places that the count
    // passes, in either direction, once the previous grant's closing codeword is charged.
    // The take of that codeword's empty places wraps the count while unsettled is not zero.
    always @(posedge clk) begin
        for (int i = 0; i < 2; i = i + 1) begin
            if (data_valid[i] & ~loaded[i] & ~data_done[i]) begin
                codeword_due[i] <= data_start[32*i+:32];
            end else if (unsettled[i] == 3'd0) begin
                if (used_sum[i] >= 12'sd660)
                    codeword_due[i] <= codeword_due[i] + 32'd2355;
                else if (used_sum[i] >= 12'sd440)
                    codeword_due[i] <= codeword_due[i] + 32'd1570;
                else if (used_sum[i] >= 12'sd220)
                    codeword_due[i] <= codeword_due[i] + 32'd785;
                else if (used_sum[i] < -12'sd220)
                    codeword_due[i] <= codeword_due[i] - 32'd1570;
                else if (used_sum[i] < 12'sd0)
                    codeword_due[i] <= codeword_due[i] - 32'd785;
            end
        end
    end

    // Hold a channel's next envelope until the closing codeword of each ended grant has
    // been charged. The packer takes its 220 - b empty places only when that codeword
    // leaves its write queue, and the settle pulse comes with that take, so the credit
    // holds it two edges later, when the count reaches zero.
    always @(posedge clk) begin
        if (!rst_n) begin
            unsettled[0] <= 3'd0;
            unsettled[1] <= 3'd0;
            settle_seen <= 2'b00;
        end else begin
            settle_seen <= credit_settled;
            for (int i = 0; i < 2; i = i + 1) begin
                unsettled[i] <= unsettled[i] + {2'd0, data_done[i]} - {2'd0, settle_seen[i]};
            end
        end
    end

endmodule

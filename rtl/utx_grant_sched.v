// Grant scheduler

module utx_grant_sched (
    input  wire        clk,
    input  wire        clk_grant,
    input  wire        rst_n,
    input  wire        cfg_enable,
    input  wire [15:0] cfg_lead_window,
    input  wire [7:0]  cfg_sp_words,
    input  wire [31:0] now,

    input  wire        grant_valid,
    input  wire        grant_channel,
    input  wire [31:0] grant_start,
    input  wire [15:0] grant_length,
    input  wire [15:0] grant_llid,
    output reg         grant_ready,

    output reg  [1:0]  burst_start,
    input  wire [1:0]  burst_end,
    input  wire [1:0]  burst_abort,
    input  wire [1:0]  discard_owed,
    output reg  [1:0]  grant_active,

    output reg  [1:0]  data_valid,
    output reg  [63:0] data_start,
    output reg  [31:0] data_llid,
    output reg  [31:0] data_capacity,
    output wire [1:0]  data_open,
    output reg  [1:0]  data_abort,
    input  wire [1:0]  data_done,

    output reg         ev_past,
    output reg         ev_overlap,
    output reg         ev_short,

    output wire [1:0]  grant_queued,
    output wire        grant_busy
);

    // accepted grant
    reg        busy;
    reg        checking;
    reg        held_channel;
    reg [31:0] held_start;
    reg [15:0] held_length;
    reg [15:0] held_llid;
    reg [31:0] held_now;
    reg        held_past;
    reg        held_overlap;
    reg [31:0] held_end;

    wire        capacity_done;
    wire [15:0] capacity;

    wire [1:0]  queue_has_room;
    wire [63:0] last_end;
    wire [1:0]  last_end_valid;

    wire accept = grant_valid & grant_ready;

    assign grant_busy = busy;

    // capture the grant and the time it was taken at
    always @(posedge clk) begin
        if (accept) begin
            held_channel <= grant_channel;
            held_start <= grant_start;
            held_length <= grant_length;
            held_llid <= grant_llid;
            held_now <= now;
        end
    end

    // time checks, one cycle after acceptance
    wire [31:0] lead = held_start - held_now;
    wire [31:0] channel_end = held_channel ? last_end[63:32] : last_end[31:0];
    wire        channel_end_valid = held_channel ? last_end_valid[1] : last_end_valid[0];

    always @(posedge clk) begin
        if (checking) begin
            held_past <= $signed(lead) < 32'sd16;
            held_overlap <= channel_end_valid & ($signed(held_start - channel_end) < 32'sd0);
            held_end <= held_start + {15'd0, held_length, 1'b0} + {16'd0, held_length};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            checking <= 1'b0;
            grant_ready <= 1'b0;
        end else begin
            checking <= accept;
            if (accept) begin
                busy <= 1'b1;
            end else if (capacity_done) begin
                busy <= 1'b0;
            end
            grant_ready <= cfg_enable & ~accept & ~busy & (&queue_has_room);
        end
    end

    utx_grant_capacity u_capacity (
        .clk      (clk_grant),
        .rst_n    (rst_n),
        .start    (checking),
        .length   (held_length),
        .sp_words (cfg_sp_words),
        .done     (capacity_done),
        .capacity (capacity)
    );

    // verdict in check order: past, overlap, short
    wire is_short = (held_length == 16'd0) | (capacity < 16'd3);
    wire enqueue = capacity_done & ~held_past & ~held_overlap & ~is_short;

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_past <= 1'b0;
            ev_overlap <= 1'b0;
            ev_short <= 1'b0;
        end else begin
            ev_past <= capacity_done & held_past;
            ev_overlap <= capacity_done & ~held_past & held_overlap;
            ev_short <= capacity_done & ~held_past & ~held_overlap & is_short;
        end
    end

    // Entries, pointers and the registers loaded only from them run on the grant
    // trunk, which sleeps while both queues are empty. Registers that compare with
    // now or follow the channel in every cycle stay on the always-on trunk.
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_channel
            reg [31:0] entry_start [0:3];
            reg [15:0] entry_llid [0:3];
            reg [15:0] entry_capacity [0:3];
            reg [3:0]  entry_abort;

            // write, retire, burst, data and end pointers, one wrap bit each
            reg [2:0]  write_ptr;
            reg [2:0]  head_ptr;
            reg [2:0]  start_ptr;
            reg [2:0]  data_ptr;
            reg [2:0]  end_ptr;

            reg [31:0] end_time;
            reg        end_valid;

            reg [31:0] start_minus_one;
            reg        start_armed;

            reg [31:0] window_lead;
            reg        window_valid;
            reg [3:0]  open_history;

            wire push = enqueue & (held_channel == c);
            wire [2:0] started_count = start_ptr - head_ptr;
            wire [2:0] done_count = data_ptr - head_ptr;
            wire start_pending = start_ptr != write_ptr;
            wire data_pending = data_ptr != write_ptr;
            wire end_pending = end_ptr != start_ptr;
            wire [31:0] start_distance = start_minus_one - now;

            // Fire once now reaches the start or has passed it, so a time load
            // that jumps over a queued start still starts that burst. Wait for
            // grant_active, which wakes the channel trunk for the next edge, so
            // that the framer sees the pulse.
            wire start_fire = start_armed & grant_active[c] & (start_distance[31] | (start_distance == 32'd0));
            // Hold every entry while the framer still owes discards, so that a cut
            // grant's entry stays until its last codeword has gone
            wire retire = (head_ptr != write_ptr) & (end_ptr != head_ptr) & (data_ptr != head_ptr) & ~discard_owed[c];
            wire open_now = window_valid & data_valid[c] & ($signed(window_lead) <= $signed({16'd0, cfg_lead_window}));

            assign queue_has_room[c] = (write_ptr - head_ptr) != 3'd4;
            assign grant_queued[c] = head_ptr != write_ptr;
            assign last_end[32*c+31:32*c] = end_time;
            assign last_end_valid[c] = end_valid;
            assign data_open[c] = &open_history;

            // entries
            always @(posedge clk_grant) begin
                if (push) begin
                    entry_start[write_ptr[1:0]] <= held_start;
                    entry_llid[write_ptr[1:0]] <= held_llid;
                    entry_capacity[write_ptr[1:0]] <= capacity;
                end
            end

            always @(posedge clk_grant) begin
                if (!rst_n) begin
                    entry_abort <= 4'd0;
                end else begin
                    if (push) begin
                        entry_abort[write_ptr[1:0]] <= 1'b0;
                    end
                    if (burst_end[c] & end_pending) begin
                        entry_abort[end_ptr[1:0]] <= burst_abort[c];
                    end
                end
            end

            // pointers
            always @(posedge clk_grant) begin
                if (!rst_n) begin
                    write_ptr <= 3'd0;
                    head_ptr <= 3'd0;
                    start_ptr <= 3'd0;
                    data_ptr <= 3'd0;
                    end_ptr <= 3'd0;
                end else begin
                    if (push) begin
                        write_ptr <= write_ptr + 3'd1;
                    end
                    if (retire) begin
                        head_ptr <= head_ptr + 3'd1;
                    end
                    if (start_fire) begin
                        start_ptr <= start_ptr + 3'd1;
                    end
                    if (data_done[c] & data_pending) begin
                        data_ptr <= data_ptr + 3'd1;
                    end
                    if (burst_end[c] & end_pending) begin
                        end_ptr <= end_ptr + 3'd1;
                    end
                end
            end

            // end of the last queued grant; forgotten once passed, so the time may wrap
            always @(posedge clk) begin
                if (!rst_n) begin
                    end_valid <= 1'b0;
                end else if (push) begin
                    end_valid <= 1'b1;
                end else if ($signed(now - end_time) >= 32'sd0) begin
                    end_valid <= 1'b0;
                end
            end

            always @(posedge clk_grant) begin
                if (push) begin
                    end_time <= held_end;
                end
            end

            // burst start, compared one cycle ahead so the pulse is registered
            always @(posedge clk_grant) begin
                start_minus_one <= entry_start[start_ptr[1:0]] - 32'd1;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    start_armed <= 1'b0;
                    burst_start[c] <= 1'b0;
                end else begin
                    start_armed <= start_pending & ~start_fire;
                    burst_start[c] <= start_fire;
                end
            end

            // data grant for the splitter
            always @(posedge clk_grant) begin
                data_start[32*c+31:32*c] <= entry_start[data_ptr[1:0]];
                data_llid[16*c+15:16*c] <= entry_llid[data_ptr[1:0]];
                data_capacity[16*c+15:16*c] <= entry_capacity[data_ptr[1:0]];
            end

            always @(posedge clk) begin
                window_lead <= data_start[32*c+31:32*c] - now;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    data_valid[c] <= 1'b0;
                    data_abort[c] <= 1'b0;
                    window_valid <= 1'b0;
                    open_history <= 4'd0;
                    grant_active[c] <= 1'b0;
                end else begin
                    data_valid[c] <= data_pending & ~data_done[c];
                    data_abort[c] <= data_pending & ~data_done[c] & entry_abort[data_ptr[1:0]] & (end_ptr != data_ptr);
                    window_valid <= data_valid[c] & ~data_done[c];
                    if (data_done[c]) begin
                        open_history <= 4'd0;
                    end else begin
                        open_history <= {open_history[2:0], open_now};
                    end
                    grant_active[c] <= open_now | end_pending | (done_count > started_count);
                end
            end
        end
    endgenerate

endmodule

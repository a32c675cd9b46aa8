// Ingress group

module utx_ingress #(
    parameter ENV_QUEUE_BLOCKS = 9
) (
    input  wire         clk_aon,
    input  wire [1:0]   clk_ch,
    input  wire         clk_grant,
    input  wire         rst_n,

    input  wire         cfg_enable,
    input  wire [15:0]  cfg_lead_window,
    input  wire [7:0]   cfg_sp_words,

    input  wire         mac_valid,
    input  wire [131:0] mac_data,
    output wire         mac_ready,
    output wire [15:0]  mac_llid,
    input  wire         mac_time_load,
    input  wire [31:0]  mac_time_value,

    input  wire         grant_valid,
    input  wire         grant_channel,
    input  wire [31:0]  grant_start,
    input  wire [15:0]  grant_length,
    input  wire [15:0]  grant_llid,
    output wire         grant_ready,

    output wire [1:0]   burst_start,
    input  wire [1:0]   burst_end,
    input  wire [1:0]   burst_abort,
    input  wire [1:0]   discard_owed,

    output wire [1:0]   tx_valid,
    output wire [1:0]   tx_buffer,
    output wire [11:0]  tx_columns,
    output wire [1:0]   tx_last,
    input  wire [1:0]   tx_start,
    input  wire [11:0]  tx_column_read,
    input  wire [1:0]   tx_info_done,
    input  wire [1:0]   tx_parity_done,

    input  wire [1:0]   fr_rd,
    input  wire [1:0]   fr_rd_buffer,
    input  wire [11:0]  fr_rd_column,
    output wire [511:0] fr_rd_data,

    output wire [1:0]   cand_valid,
    output wire [1:0]   cand_buffer,
    output wire [11:0]  cand_columns,
    output wire [63:0]  cand_deadline,
    input  wire [1:0]   enc_start,
    input  wire [1:0]   enc_done,

    input  wire [1:0]   stage_rd,
    input  wire [1:0]   stage_rd_buffer,
    input  wire [11:0]  stage_rd_column,
    output wire [511:0] stage_rd_data,

    output wire [1:0]   grant_active,
    output wire [1:0]   grant_queued,
    output wire         grant_busy,
    output wire [1:0]   chan_busy,
    output reg          enc_need,

    output wire         ev_past,
    output wire         ev_overlap,
    output wire         ev_short
);

    localparam COUNT_BITS = 5;
    // The two buffers' places and two queue entries, so that a header and an even number of
    // blocks can always close the open codeword
    localparam CREDIT_INIT = 442;

    wire [31:0]  now;

    wire [1:0]   data_valid;
    wire [63:0]  data_start;
    wire [31:0]  data_llid;
    wire [31:0]  data_capacity;
    wire [1:0]   data_open;
    wire [1:0]   data_abort;
    wire [1:0]   data_done;

    wire [2*COUNT_BITS-1:0] queue_free;
    wire [3:0]   write_count;
    wire [102:0] write_entry0;
    wire [102:0] write_entry1;

    wire [3:0]   credit_deleted;
    wire [3:0]   idle_read;
    wire [15:0]  credit_take;
    wire [17:0]  credit_free;
    wire [1:0]   credit_settled;
    wire [1:0]   env_wake;
    wire [1:0]   need;

    // always-on trunk
    utx_timebase u_timebase (
        .clk        (clk_aon),
        .rst_n      (rst_n),
        .time_load  (mac_time_load),
        .time_value (mac_time_value),
        .now        (now)
    );

    // grant queues and capacity on the grant trunk
    utx_grant_sched u_sched (
        .clk             (clk_aon),
        .clk_grant       (clk_grant),
        .rst_n           (rst_n),
        .cfg_enable      (cfg_enable),
        .cfg_lead_window (cfg_lead_window),
        .cfg_sp_words    (cfg_sp_words),
        .now             (now),
        .grant_valid     (grant_valid),
        .grant_channel   (grant_channel),
        .grant_start     (grant_start),
        .grant_length    (grant_length),
        .grant_llid      (grant_llid),
        .grant_ready     (grant_ready),
        .burst_start     (burst_start),
        .burst_end       (burst_end),
        .burst_abort     (burst_abort),
        .discard_owed    (discard_owed),
        .grant_active    (grant_active),
        .data_valid      (data_valid),
        .data_start      (data_start),
        .data_llid       (data_llid),
        .data_capacity   (data_capacity),
        .data_open       (data_open),
        .data_abort      (data_abort),
        .data_done       (data_done),
        .ev_past         (ev_past),
        .ev_overlap      (ev_overlap),
        .ev_short        (ev_short),
        .grant_queued    (grant_queued),
        .grant_busy      (grant_busy)
    );

    utx_splitter #(
        .QUEUE_BITS  (COUNT_BITS),
        .CREDIT_INIT (CREDIT_INIT)
    ) u_splitter (
        .clk            (clk_aon),
        .rst_n          (rst_n),
        .cfg_enable     (cfg_enable),
        .mac_valid      (mac_valid),
        .mac_data       (mac_data),
        .mac_ready      (mac_ready),
        .mac_llid       (mac_llid),
        .data_valid     (data_valid),
        .data_start     (data_start),
        .data_llid      (data_llid),
        .data_capacity  (data_capacity),
        .data_open      (data_open),
        .data_abort     (data_abort),
        .data_done      (data_done),
        .queue_free     (queue_free),
        .write_count    (write_count),
        .write_entry0   (write_entry0),
        .write_entry1   (write_entry1),
        .credit_deleted (credit_deleted),
        .idle_read      (idle_read),
        .credit_take    (credit_take),
        .credit_free    (credit_free),
        .credit_settled (credit_settled),
        .env_wake       (env_wake)
    );

    always @(posedge clk_aon) begin
        if (!rst_n) begin
            enc_need <= 1'b0;
        end else begin
            enc_need <= |need;
        end
    end

    // channel trunks
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_channel
            wire [COUNT_BITS-1:0] level;
            wire [102:0] read_entry0;
            wire [102:0] read_entry1;
            wire [1:0]   read_count;

            wire         cut_valid;
            wire [1:0]   cut_count;
            wire [131:0] cut_data;
            wire         cut_first;
            wire [31:0]  cut_side;
            wire         cut_close;
            wire         cut_last;
            wire         cut_endmark;
            wire [7:0]   cut_blocks;
            wire         cut_ready;

            wire         fill_next;
            wire         may_claim;
            wire         claim;
            wire         close;
            wire         close_buffer;
            wire [5:0]   close_columns;
            wire         close_last;
            wire [31:0]  close_deadline;
            wire [13:0]  write_limit;
            wire         write_request;
            wire         write_buffer;
            wire [5:0]   write_column;
            wire [255:0] write_data;
            wire         write_grant;
            wire         packer_busy;
            wire         holding;
            wire         monitor_write;
            wire         monitor_buffer;
            wire [5:0]   monitor_column;

            utx_env_queue #(
                .ENV_QUEUE_BLOCKS (ENV_QUEUE_BLOCKS),
                .WIDTH            (103),
                .COUNT_BITS       (COUNT_BITS)
            ) u_queue (
                .clk          (clk_ch[c]),
                .rst_n        (rst_n),
                .write_count  (write_count[2*c+1:2*c]),
                .write_entry0 (write_entry0),
                .write_entry1 (write_entry1),
                .read_count   (read_count),
                .read_entry0  (read_entry0),
                .read_entry1  (read_entry1),
                .level        (level),
                .free         (queue_free[COUNT_BITS*c+COUNT_BITS-1:COUNT_BITS*c])
            );

            utx_idle_del #(
                .COUNT_BITS (COUNT_BITS)
            ) u_idle_del (
                .clk          (clk_ch[c]),
                .rst_n        (rst_n),
                .queue_level  (level),
                .queue_entry0 (read_entry0),
                .queue_entry1 (read_entry1),
                .read_count   (read_count),
                .out_valid    (cut_valid),
                .out_count    (cut_count),
                .out_data     (cut_data),
                .out_first    (cut_first),
                .out_side     (cut_side),
                .out_close    (cut_close),
                .out_last     (cut_last),
                .out_endmark  (cut_endmark),
                .out_blocks   (cut_blocks),
                .out_ready    (cut_ready),
                .deleted      (credit_deleted[2*c+1:2*c]),
                .idle_read    (idle_read[2*c+1:2*c])
            );

            utx_packer u_packer (
                .clk            (clk_ch[c]),
                .rst_n          (rst_n),
                .in_valid       (cut_valid),
                .in_count       (cut_count),
                .in_data        (cut_data),
                .in_first       (cut_first),
                .in_side        (cut_side),
                .in_close       (cut_close),
                .in_last        (cut_last),
                .in_endmark     (cut_endmark),
                .in_blocks      (cut_blocks),
                .in_ready       (cut_ready),
                .claim_buffer   (fill_next),
                .may_claim      (may_claim),
                .claim          (claim),
                .close          (close),
                .close_buffer   (close_buffer),
                .close_columns  (close_columns),
                .close_last     (close_last),
                .close_deadline (close_deadline),
                .write_limit    (write_limit),
                .write_request  (write_request),
                .write_buffer   (write_buffer),
                .write_column   (write_column),
                .write_data     (write_data),
                .write_grant    (write_grant),
                .take           (credit_take[8*c+7:8*c]),
                .take_last      (credit_settled[c]),
                .busy           (packer_busy)
            );

            utx_buffer_ctrl u_buffer_ctrl (
                .clk            (clk_ch[c]),
                .rst_n          (rst_n),
                .claim          (claim),
                .fill_next      (fill_next),
                .may_claim      (may_claim),
                .close          (close),
                .close_buffer   (close_buffer),
                .close_columns  (close_columns),
                .close_last     (close_last),
                .close_deadline (close_deadline),
                .write_limit    (write_limit),
                .cand_valid     (cand_valid[c]),
                .cand_buffer    (cand_buffer[c]),
                .cand_columns   (cand_columns[6*c+5:6*c]),
                .cand_deadline  (cand_deadline[32*c+31:32*c]),
                .enc_start      (enc_start[c]),
                .enc_done       (enc_done[c]),
                .tx_valid       (tx_valid[c]),
                .tx_buffer      (tx_buffer[c]),
                .tx_columns     (tx_columns[6*c+5:6*c]),
                .tx_last        (tx_last[c]),
                .tx_start       (tx_start[c]),
                .tx_column_read (tx_column_read[6*c+5:6*c]),
                .tx_info_done   (tx_info_done[c]),
                .tx_parity_done (tx_parity_done[c]),
                .credit_free    (credit_free[9*c+8:9*c]),
                .need           (need[c]),
                .holding        (holding),
                .monitor_write  (monitor_write),
                .monitor_buffer (monitor_buffer),
                .monitor_column (monitor_column)
            );

            utx_stage_port u_stage_port (
                .clk            (clk_ch[c]),
                .rst_n          (rst_n),
                .frame_read     (fr_rd[c]),
                .frame_buffer   (fr_rd_buffer[c]),
                .frame_column   (fr_rd_column[6*c+5:6*c]),
                .frame_data     (fr_rd_data[256*c+255:256*c]),
                .encode_read    (stage_rd[c]),
                .encode_buffer  (stage_rd_buffer[c]),
                .encode_column  (stage_rd_column[6*c+5:6*c]),
                .encode_data    (stage_rd_data[256*c+255:256*c]),
                .write_request  (write_request),
                .write_buffer   (write_buffer),
                .write_column   (write_column),
                .write_data     (write_data),
                .write_grant    (write_grant),
                .monitor_write  (monitor_write),
                .monitor_buffer (monitor_buffer),
                .monitor_column (monitor_column)
            );

            reg busy;

            assign chan_busy[c] = busy | env_wake[c];

            // Pending credit pulses count as busy, so the trunk is not stopped
            // while one is still held in a register.
            always @(posedge clk_ch[c]) begin
                if (!rst_n) begin
                    busy <= 1'b0;
                end else begin
                    busy <= (level != {COUNT_BITS{1'b0}}) | cut_valid | (credit_deleted[2*c+1:2*c] != 2'd0)
                            | packer_busy | holding | (credit_free[9*c+8:9*c] != 9'd0);
                end
            end
        end
    endgenerate

endmodule

// Pamir-UTX upstream transmitter

module utx #(
    parameter ENV_QUEUE_BLOCKS = 9
) (
    // clocks and resets
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         pma_clk,
    input  wire         pma_rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    // test
    input  wire         test_clk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // MAC
    input  wire         mac_valid,
    input  wire [131:0] mac_data,
    output wire         mac_ready,
    output wire [15:0]  mac_llid,
    input  wire         mac_time_load,
    input  wire [31:0]  mac_time_value,

    // grants
    input  wire         grant_valid,
    input  wire         grant_channel,
    input  wire [31:0]  grant_start,
    input  wire [15:0]  grant_length,
    input  wire [15:0]  grant_llid,
    output wire         grant_ready,

    // lanes
    output wire [31:0]  lane0_data,
    output wire [31:0]  lane1_data,
    output wire         lane0_tx_en,
    output wire         lane1_tx_en,

    // AHB-Lite
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp
);

    // Stop elaboration outside the supported queue sizes: no module of this
    // name exists, so every tool reports it without a system task.
    generate
        if ((ENV_QUEUE_BLOCKS < 8) || (ENV_QUEUE_BLOCKS > 24)) begin : g_env_queue_blocks_check
            utx_env_queue_blocks_out_of_range u_out_of_range ();
        end
    endgenerate

    // trunk clocks
    wire         clk_core_aon;
    wire [1:0]   clk_ch;
    wire         clk_enc;
    wire         clk_grant;
    wire         clk_pma_aon;
    wire [1:0]   clk_lane;
    wire         clk_h;

    // resets
    wire         rst_n_core;
    wire         core_domain_rst_n;
    wire         core_released;
    wire         mac_ready_held;
    wire         grant_ready_held;
    wire         pma_rst_n_core;
    wire         pma_rst_in_core;
    wire         rst_n_pma;
    wire         pma_domain_rst_n;
    wire         core_rst_n_pma;
    wire         core_rst_in_pma;
    wire         rst_n_h;
    wire         core_rst_n_h;
    wire         pma_rst_n_h;
    wire         h_domain_rst_n;
    wire         h_rst_n_core;

    // wake
    wire [1:0]   wake_ch;
    wire         wake_enc;
    wire         wake_grant;
    wire [1:0]   wake_lane;

    // register crossing
    wire         ctl_req;
    wire         ctl_enable;
    wire [15:0]  ctl_lead_window;
    wire [7:0]   ctl_sp_words;
    wire         ctl_ack;
    wire         win_req;
    wire         win_table;
    wire [7:0]   win_index;
    wire         win_write;
    wire [31:0]  win_wdata;
    wire         win_ack;
    wire [31:0]  win_rdata;

    // control fields
    wire         cfg_enable;
    wire [15:0]  cfg_lead_window;
    wire [7:0]   cfg_sp_words;

    // shift-table port
    wire         tbl_req;
    wire         tbl_write;
    wire [7:0]   tbl_addr;
    wire [31:0]  tbl_wdata;
    wire         tbl_ack;
    wire [31:0]  tbl_rdata;

    // ingress to lanes
    wire [1:0]   burst_start;
    wire [1:0]   burst_end;
    wire [1:0]   burst_abort;
    wire [1:0]   discard_owed;
    wire [1:0]   tx_valid;
    wire [1:0]   tx_buffer;
    wire [11:0]  tx_columns;
    wire [1:0]   tx_last;
    wire [1:0]   tx_start;
    wire [11:0]  tx_column_read;
    wire [1:0]   tx_info_done;
    wire [1:0]   tx_parity_done;
    wire [1:0]   fr_rd;
    wire [1:0]   fr_rd_buffer;
    wire [11:0]  fr_rd_column;
    wire [511:0] fr_rd_data;

    // ingress to encoder
    wire [1:0]   cand_valid;
    wire [1:0]   cand_buffer;
    wire [11:0]  cand_columns;
    wire [63:0]  cand_deadline;
    wire [1:0]   enc_start;
    wire [1:0]   enc_done;
    wire [1:0]   stage_rd;
    wire [1:0]   stage_rd_buffer;
    wire [11:0]  stage_rd_column;
    wire [511:0] stage_rd_data;

    // encoder to lanes
    wire [1:0]   acc_req;
    wire [3:0]   acc_slot;
    wire [7:0]   acc_row;
    wire [1:0]   acc_grant;
    wire [255:0] acc_rdata;
    wire [47:0]  slot_touched;

    // status and events
    wire [1:0]   grant_active;
    wire [1:0]   grant_queued;
    wire         grant_busy;
    wire [1:0]   chan_busy;
    wire         enc_need;
    wire         enc_busy;
    wire [15:0]  max_cycles;
    wire [1:0]   framer_busy;
    wire [1:0]   lane_busy;
    wire         ev_past;
    wire         ev_overlap;
    wire         ev_short;
    wire         ev_table_skip;
    wire [1:0]   ev_late;
    wire [1:0]   ev_abort;
    wire [1:0]   ev_codeword;
    wire [1:0]   ev_underrun;

    // Tie off the chains until they are stitched in layout
    assign scan_out = 16'd0;

    // Control the core clock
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

    // Control the lane clock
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

    // Control the bus clock
    utx_occ #(
        .TRUNKS(1)
    ) u_occ_h (
        .clk_func (hclk),
        .clk_test (test_clk),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .wake     (1'b1),
        .clk_trunk(clk_h)
    );

    // Synchronize the resets into the core domain
    utx_reset_sync u_core_rst_sync (
        .clk       (clk_core_aon),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_domain_rst_n),
        .sync_rst_n(rst_n_core),
        .released  (core_released)
    );

    // See the pma reset until the pma domain itself has left it
    utx_reset_sync u_pma_rst_core_sync (
        .clk       (clk_core_aon),
        .arst_n    (pma_domain_rst_n),
        .test_mode (test_mode),
        .rst_n     (),
        .sync_rst_n(pma_rst_n_core),
        .released  ()
    );

    assign pma_rst_in_core = !pma_rst_n_core;

    // Synchronize the resets into the pma domain
    utx_reset_sync u_pma_rst_sync (
        .clk       (clk_pma_aon),
        .arst_n    (pma_rst_n),
        .test_mode (test_mode),
        .rst_n     (pma_domain_rst_n),
        .sync_rst_n(rst_n_pma),
        .released  ()
    );

    // See the core reset until the core domain itself has left it, so that a reset
    // released while core_clk is stopped keeps the lanes and their FIFO sides clear
    utx_reset_sync u_core_rst_pma_sync (
        .clk       (clk_pma_aon),
        .arst_n    (core_domain_rst_n),
        .test_mode (test_mode),
        .rst_n     (),
        .sync_rst_n(core_rst_n_pma),
        .released  ()
    );

    assign core_rst_in_pma = !core_rst_n_pma;

    // Synchronize the resets into the bus domain
    utx_reset_sync u_h_rst_sync (
        .clk       (clk_h),
        .arst_n    (hresetn),
        .test_mode (test_mode),
        .rst_n     (h_domain_rst_n),
        .sync_rst_n(rst_n_h),
        .released  ()
    );

    utx_reset_sync u_core_rst_h_sync (
        .clk       (clk_h),
        .arst_n    (core_domain_rst_n),
        .test_mode (test_mode),
        .rst_n     (),
        .sync_rst_n(core_rst_n_h),
        .released  ()
    );

    utx_reset_sync u_pma_rst_h_sync (
        .clk       (clk_h),
        .arst_n    (pma_domain_rst_n),
        .test_mode (test_mode),
        .rst_n     (),
        .sync_rst_n(pma_rst_n_h),
        .released  ()
    );

    // See the bus reset in the core until the register file has left it
    utx_reset_sync u_h_rst_core_sync (
        .clk       (clk_core_aon),
        .arst_n    (h_domain_rst_n),
        .test_mode (test_mode),
        .rst_n     (),
        .sync_rst_n(h_rst_n_core),
        .released  ()
    );

    // Wake the gated trunks
    utx_wake u_wake (
        .clk_core       (clk_core_aon),
        .rst_n_core     (rst_n_core),
        .pma_rst_in_core(pma_rst_in_core),
        .grant_active   (grant_active),
        .chan_busy      (chan_busy),
        .framer_busy    (framer_busy),
        .enc_need       (enc_need),
        .enc_busy       (enc_busy),
        .table_pending  (tbl_req),
        .grant_valid    (grant_valid),
        .grant_queued   (grant_queued),
        .grant_busy     (grant_busy),
        .wake_ch        (wake_ch),
        .wake_enc       (wake_enc),
        .wake_grant     (wake_grant),
        .clk_pma        (clk_pma_aon),
        .rst_n_pma      (rst_n_pma),
        .core_rst_in_pma(core_rst_in_pma),
        .lane_busy      (lane_busy),
        .wake_lane      (wake_lane)
    );

    // Register file, bus side
    utx_ahb_regs u_ahb_regs (
        .clk            (clk_h),
        .rst_n          (rst_n_h),
        .core_rst_in    (!core_rst_n_h),
        .pma_rst_in     (!pma_rst_n_h),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hready),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .ctl_req        (ctl_req),
        .ctl_enable     (ctl_enable),
        .ctl_lead_window(ctl_lead_window),
        .ctl_sp_words   (ctl_sp_words),
        .ctl_ack        (ctl_ack),
        .win_req        (win_req),
        .win_table      (win_table),
        .win_index      (win_index),
        .win_write      (win_write),
        .win_wdata      (win_wdata),
        .win_ack        (win_ack),
        .win_rdata      (win_rdata)
    );

    // Register file, core side
    utx_core_regs u_core_regs (
        .clk            (clk_core_aon),
        .rst_n          (rst_n_core),
        .bus_rst_in     (!h_rst_n_core),
        .ctl_req        (ctl_req),
        .ctl_enable     (ctl_enable),
        .ctl_lead_window(ctl_lead_window),
        .ctl_sp_words   (ctl_sp_words),
        .ctl_ack        (ctl_ack),
        .win_req        (win_req),
        .win_table      (win_table),
        .win_index      (win_index),
        .win_write      (win_write),
        .win_wdata      (win_wdata),
        .win_ack        (win_ack),
        .win_rdata      (win_rdata),
        .cfg_enable     (cfg_enable),
        .cfg_lead_window(cfg_lead_window),
        .cfg_sp_words   (cfg_sp_words),
        .tbl_req        (tbl_req),
        .tbl_write      (tbl_write),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_ack        (tbl_ack),
        .tbl_rdata      (tbl_rdata),
        .ev_late        (ev_late),
        .ev_abort       (ev_abort),
        .ev_underrun    (ev_underrun),
        .ev_codeword    (ev_codeword),
        .ev_past        (ev_past),
        .ev_overlap     (ev_overlap),
        .ev_short       (ev_short),
        .ev_table_skip  (ev_table_skip),
        .max_cycles     (max_cycles)
    );

    // Ingress
    utx_ingress #(
        .ENV_QUEUE_BLOCKS(ENV_QUEUE_BLOCKS)
    ) u_ingress (
        .clk_aon        (clk_core_aon),
        .clk_ch         (clk_ch),
        .clk_grant      (clk_grant),
        .rst_n          (rst_n_core),
        .cfg_enable     (cfg_enable),
        .cfg_lead_window(cfg_lead_window),
        .cfg_sp_words   (cfg_sp_words),
        .mac_valid      (mac_valid),
        .mac_data       (mac_data),
        .mac_ready      (mac_ready_held),
        .mac_llid       (mac_llid),
        .mac_time_load  (mac_time_load),
        .mac_time_value (mac_time_value),
        .grant_valid    (grant_valid),
        .grant_channel  (grant_channel),
        .grant_start    (grant_start),
        .grant_length   (grant_length),
        .grant_llid     (grant_llid),
        .grant_ready    (grant_ready_held),
        .burst_start    (burst_start),
        .burst_end      (burst_end),
        .burst_abort    (burst_abort),
        .discard_owed   (discard_owed),
        .tx_valid       (tx_valid),
        .tx_buffer      (tx_buffer),
        .tx_columns     (tx_columns),
        .tx_last        (tx_last),
        .tx_start       (tx_start),
        .tx_column_read (tx_column_read),
        .tx_info_done   (tx_info_done),
        .tx_parity_done (tx_parity_done),
        .fr_rd          (fr_rd),
        .fr_rd_buffer   (fr_rd_buffer),
        .fr_rd_column   (fr_rd_column),
        .fr_rd_data     (fr_rd_data),
        .cand_valid     (cand_valid),
        .cand_buffer    (cand_buffer),
        .cand_columns   (cand_columns),
        .cand_deadline  (cand_deadline),
        .enc_start      (enc_start),
        .enc_done       (enc_done),
        .stage_rd       (stage_rd),
        .stage_rd_buffer(stage_rd_buffer),
        .stage_rd_column(stage_rd_column),
        .stage_rd_data  (stage_rd_data),
        .grant_active   (grant_active),
        .grant_queued   (grant_queued),
        .grant_busy     (grant_busy),
        .chan_busy      (chan_busy),
        .enc_need       (enc_need),
        .ev_past        (ev_past),
        .ev_overlap     (ev_overlap),
        .ev_short       (ev_short)
    );

    // Hold the ready outputs low from the reset's fall, even with the clock stopped
    assign mac_ready = mac_ready_held & core_released;
    assign grant_ready = grant_ready_held & core_released;

    // Encoder
    utx_encoder u_encoder (
        .clk            (clk_enc),
        .rst_n          (rst_n_core),
        .cand_valid     (cand_valid),
        .cand_buffer    (cand_buffer),
        .cand_columns   (cand_columns),
        .cand_deadline  (cand_deadline),
        .enc_start      (enc_start),
        .enc_done       (enc_done),
        .stage_rd       (stage_rd),
        .stage_rd_buffer(stage_rd_buffer),
        .stage_rd_column(stage_rd_column),
        .stage_rd_data  (stage_rd_data),
        .acc_req        (acc_req),
        .acc_slot       (acc_slot),
        .acc_row        (acc_row),
        .acc_grant      (acc_grant),
        .acc_rdata      (acc_rdata),
        .slot_touched   (slot_touched),
        .tbl_req        (tbl_req),
        .tbl_write      (tbl_write),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_ack        (tbl_ack),
        .tbl_rdata      (tbl_rdata),
        .busy           (enc_busy),
        .max_cycles     (max_cycles),
        .ev_table_skip  (ev_table_skip)
    );

    // Lane paths
    utx_lane_path u_lane_path_0 (
        .clk_core       (clk_ch[0]),
        .rst_n_core     (rst_n_core),
        .pma_rst_in_core(pma_rst_in_core),
        .cfg_sp_words   (cfg_sp_words),
        .burst_start    (burst_start[0]),
        .burst_end      (burst_end[0]),
        .burst_abort    (burst_abort[0]),
        .discard_owed   (discard_owed[0]),
        .tx_valid       (tx_valid[0]),
        .tx_buffer      (tx_buffer[0]),
        .tx_columns     (tx_columns[5:0]),
        .tx_last        (tx_last[0]),
        .tx_start       (tx_start[0]),
        .tx_column_read (tx_column_read[5:0]),
        .tx_info_done   (tx_info_done[0]),
        .tx_parity_done (tx_parity_done[0]),
        .fr_rd          (fr_rd[0]),
        .fr_rd_buffer   (fr_rd_buffer[0]),
        .fr_rd_column   (fr_rd_column[5:0]),
        .fr_rd_data     (fr_rd_data[255:0]),
        .acc_req        (acc_req[0]),
        .acc_slot       (acc_slot[1:0]),
        .acc_row        (acc_row[3:0]),
        .acc_grant      (acc_grant[0]),
        .acc_rdata      (acc_rdata),
        .slot_touched_a (slot_touched[11:0]),
        .slot_touched_b (slot_touched[23:12]),
        .busy           (framer_busy[0]),
        .ev_late        (ev_late[0]),
        .ev_abort       (ev_abort[0]),
        .ev_codeword    (ev_codeword[0]),
        .ev_underrun    (ev_underrun[0]),
        .clk_pma        (clk_lane[0]),
        .rst_n_pma      (rst_n_pma),
        .arst_n_pma     (pma_domain_rst_n),
        .core_rst_in_pma(core_rst_in_pma),
        .lane_data      (lane0_data),
        .lane_tx_en     (lane0_tx_en),
        .lane_busy      (lane_busy[0])
    );

    utx_lane_path #(
        .CHANNEL (1)
    ) u_lane_path_1 (
        .clk_core       (clk_ch[1]),
        .rst_n_core     (rst_n_core),
        .pma_rst_in_core(pma_rst_in_core),
        .cfg_sp_words   (cfg_sp_words),
        .burst_start    (burst_start[1]),
        .burst_end      (burst_end[1]),
        .burst_abort    (burst_abort[1]),
        .discard_owed   (discard_owed[1]),
        .tx_valid       (tx_valid[1]),
        .tx_buffer      (tx_buffer[1]),
        .tx_columns     (tx_columns[11:6]),
        .tx_last        (tx_last[1]),
        .tx_start       (tx_start[1]),
        .tx_column_read (tx_column_read[11:6]),
        .tx_info_done   (tx_info_done[1]),
        .tx_parity_done (tx_parity_done[1]),
        .fr_rd          (fr_rd[1]),
        .fr_rd_buffer   (fr_rd_buffer[1]),
        .fr_rd_column   (fr_rd_column[11:6]),
        .fr_rd_data     (fr_rd_data[511:256]),
        .acc_req        (acc_req[1]),
        .acc_slot       (acc_slot[3:2]),
        .acc_row        (acc_row[7:4]),
        .acc_grant      (acc_grant[1]),
        .acc_rdata      (acc_rdata),
        .slot_touched_a (slot_touched[35:24]),
        .slot_touched_b (slot_touched[47:36]),
        .busy           (framer_busy[1]),
        .ev_late        (ev_late[1]),
        .ev_abort       (ev_abort[1]),
        .ev_codeword    (ev_codeword[1]),
        .ev_underrun    (ev_underrun[1]),
        .clk_pma        (clk_lane[1]),
        .rst_n_pma      (rst_n_pma),
        .arst_n_pma     (pma_domain_rst_n),
        .core_rst_in_pma(core_rst_in_pma),
        .lane_data      (lane1_data),
        .lane_tx_en     (lane1_tx_en),
        .lane_busy      (lane_busy[1])
    );

endmodule

// Lane group of one channel

module utx_lane_path #(
    parameter CHANNEL = 0
) (
    input  wire         clk_core,
    input  wire         rst_n_core,
    input  wire         pma_rst_in_core,
    input  wire [7:0]   cfg_sp_words,

    input  wire         burst_start,
    output wire         burst_end,
    output wire         burst_abort,
    output wire         discard_owed,

    input  wire         tx_valid,
    input  wire         tx_buffer,
    input  wire [5:0]   tx_columns,
    input  wire         tx_last,
    output wire         tx_start,
    output wire [5:0]   tx_column_read,
    output wire         tx_info_done,
    output wire         tx_parity_done,

    output wire         fr_rd,
    output wire         fr_rd_buffer,
    output wire [5:0]   fr_rd_column,
    input  wire [255:0] fr_rd_data,

    output wire         acc_req,
    output wire [1:0]   acc_slot,
    output wire [3:0]   acc_row,
    input  wire         acc_grant,
    input  wire [255:0] acc_rdata,
    input  wire [11:0]  slot_touched_a,
    input  wire [11:0]  slot_touched_b,

    output reg          busy,
    output wire         ev_late,
    output wire         ev_abort,
    output wire         ev_codeword,
    output wire         ev_underrun,

    input  wire         clk_pma,
    input  wire         rst_n_pma,
    input  wire         arst_n_pma,
    input  wire         core_rst_in_pma,
    output wire [31:0]  lane_data,
    output wire         lane_tx_en,
    output wire         lane_busy
);

    wire        fifo_almost_full;
    wire        fifo_not_empty;
    wire        framer_active;

    wire        emit_valid;
    wire [63:0] emit_data;
    wire        emit_scramble;
    wire        emit_first;
    wire        emit_last;

    wire        word_valid;
    wire [63:0] word_data;
    wire        word_first;
    wire        word_last;

    wire        fifo_empty;
    wire [65:0] fifo_data;
    wire        fifo_read;
    wire        underrun;

    utx_framer #(
        .CHANNEL(CHANNEL)
    ) u_framer (
        .clk(clk_core),
        .rst_n(rst_n_core),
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
        .fifo_almost_full(fifo_almost_full),
        .emit_valid(emit_valid),
        .emit_data(emit_data),
        .emit_scramble(emit_scramble),
        .emit_first(emit_first),
        .emit_last(emit_last),
        .active(framer_active),
        .discard_owed(discard_owed),
        .ev_late(ev_late),
        .ev_abort(ev_abort),
        .ev_codeword(ev_codeword)
    );

    utx_scrambler u_scrambler (
        .clk(clk_core),
        .rst_n(rst_n_core),
        .in_valid(emit_valid),
        .in_data(emit_data),
        .in_scramble(emit_scramble),
        .in_first(emit_first),
        .in_last(emit_last),
        .out_valid(word_valid),
        .out_data(word_data),
        .out_first(word_first),
        .out_last(word_last)
    );

    utx_async_fifo u_fifo (
        .wr_clk(clk_core),
        .wr_rst_n(rst_n_core),
        .wr_other_rst(pma_rst_in_core),
        .wr_en(word_valid),
        .wr_data({word_last, word_first, word_data}),
        .wr_almost_full(fifo_almost_full),
        .wr_not_empty(fifo_not_empty),
        .rd_clk(clk_pma),
        .rd_rst_n(rst_n_pma),
        .rd_other_rst(core_rst_in_pma),
        .rd_en(fifo_read),
        .rd_data(fifo_data),
        .rd_empty(fifo_empty)
    );

    utx_gearbox u_gearbox (
        .clk(clk_pma),
        .rst_n(rst_n_pma),
        .arst_n(arst_n_pma),
        .core_rst_in_pma(core_rst_in_pma),
        .fifo_empty(fifo_empty),
        .fifo_data(fifo_data),
        .fifo_read(fifo_read),
        .lane_data(lane_data),
        .lane_tx_en(lane_tx_en),
        .lane_busy(lane_busy),
        .underrun(underrun)
    );

    utx_event_sync u_underrun_sync (
        .src_clk(clk_pma),
        .src_clear(!rst_n_pma || core_rst_in_pma),
        .src_pulse(underrun),
        .dst_clk(clk_core),
        .dst_enable(rst_n_core && !pma_rst_in_core),
        .dst_pulse(ev_underrun)
    );

    // Busy while framing, discarding or holding words for the lane
    always @(posedge clk_core) begin
        if (!rst_n_core)
            busy <= 1'b0;
        else
            busy <= framer_active || word_valid || fifo_not_empty;
    end

endmodule

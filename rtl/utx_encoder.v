// LDPC encoder group

module utx_encoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [1:0]   cand_valid,
    input  wire [1:0]   cand_buffer,
    input  wire [11:0]  cand_columns,
    input  wire [63:0]  cand_deadline,
    output wire [1:0]   enc_start,
    output wire [1:0]   enc_done,
    output wire [1:0]   stage_rd,
    output wire [1:0]   stage_rd_buffer,
    output wire [11:0]  stage_rd_column,
    input  wire [511:0] stage_rd_data,
    input  wire [1:0]   acc_req,
    input  wire [3:0]   acc_slot,
    input  wire [7:0]   acc_row,
    output wire [1:0]   acc_grant,
    output wire [255:0] acc_rdata,
    output wire [47:0]  slot_touched,
    input  wire         tbl_req,
    input  wire         tbl_write,
    input  wire [7:0]   tbl_addr,
    input  wire [31:0]  tbl_wdata,
    output wire         tbl_ack,
    output wire [31:0]  tbl_rdata,
    output wire         busy,
    output wire [15:0]  max_cycles,
    output wire         ev_table_skip
);

    wire         pick_ready;
    wire         pick_channel;
    wire         start;
    wire         window_go;
    wire         window_wait;
    wire         channel;
    wire         buffer;
    wire [5:0]   columns;
    wire         stall;
    wire         codeword_end;

    wire         entry_valid;
    wire         entry_end;
    wire         entry_load;
    wire         entry_apply;
    wire [3:0]   entry_row;
    wire [5:0]   entry_column;
    wire [7:0]   entry_shift;

    wire         col_valid;
    wire         col_end;
    wire         col_apply;
    wire [3:0]   col_row;
    wire [7:0]   col_shift;
    wire [255:0] column;
    wire [255:0] rotated;

    wire         enc_read;
    wire [5:0]   enc_address;

    wire         table_ce;
    wire         table_we;
    wire [7:0]   table_addr;
    wire [31:0]  table_wdata;
    wire [31:0]  table_rdata;

    wire         acc_ren;
    wire [5:0]   acc_raddr;
    wire         acc_wen;
    wire [5:0]   acc_waddr;
    wire [255:0] acc_wdata;

    // scheduling and control
    utx_enc_sched u_sched (
        .clk           (clk),
        .rst_n         (rst_n),
        .cand_valid    (cand_valid),
        .cand_deadline (cand_deadline),
        .pick_ready    (pick_ready),
        .pick_channel  (pick_channel)
    );

    utx_enc_control u_control (
        .clk          (clk),
        .rst_n        (rst_n),
        .pick_ready   (pick_ready),
        .pick_channel (pick_channel),
        .cand_buffer  (cand_buffer),
        .cand_columns (cand_columns),
        .tbl_req      (tbl_req),
        .stage_read   (stage_rd[0] | stage_rd[1]),
        .acc_write    (acc_wen),
        .codeword_end (codeword_end),
        .start        (start),
        .window_go    (window_go),
        .window_wait  (window_wait),
        .channel      (channel),
        .buffer       (buffer),
        .columns      (columns),
        .enc_start    (enc_start),
        .enc_done     (enc_done),
        .tbl_ack      (tbl_ack),
        .busy         (busy),
        .max_cycles   (max_cycles)
    );

    // shift table
    utx_enc_table u_table (
        .clk          (clk),
        .rst_n        (rst_n),
        .stall        (stall),
        .start        (start),
        .columns      (columns),
        .window_go    (window_go),
        .window_wait  (window_wait),
        .tbl_write    (tbl_write),
        .tbl_addr     (tbl_addr),
        .tbl_wdata    (tbl_wdata),
        .tbl_rdata    (tbl_rdata),
        .ram_ce       (table_ce),
        .ram_we       (table_we),
        .ram_addr     (table_addr),
        .ram_wdata    (table_wdata),
        .ram_rdata    (table_rdata),
        .entry_valid  (entry_valid),
        .entry_end    (entry_end),
        .entry_load   (entry_load),
        .entry_apply  (entry_apply),
        .entry_row    (entry_row),
        .entry_column (entry_column),
        .entry_shift  (entry_shift),
        .skip_event   (ev_table_skip)
    );

    utx_table_ram u_table_ram (
        .clk   (clk),
        .ce    (table_ce),
        .we    (table_we),
        .addr  (table_addr),
        .wdata (table_wdata),
        .rdata (table_rdata)
    );

    // column register and rotator
    utx_enc_column u_column (
        .clk             (clk),
        .rst_n           (rst_n),
        .stall           (stall),
        .channel         (channel),
        .buffer          (buffer),
        .entry_valid     (entry_valid),
        .entry_end       (entry_end),
        .entry_load      (entry_load),
        .entry_apply     (entry_apply),
        .entry_row       (entry_row),
        .entry_column    (entry_column),
        .entry_shift     (entry_shift),
        .stage_rd        (stage_rd),
        .stage_rd_buffer (stage_rd_buffer),
        .stage_rd_column (stage_rd_column),
        .stage_rd_data   (stage_rd_data),
        .col_valid       (col_valid),
        .col_end         (col_end),
        .col_apply       (col_apply),
        .col_row         (col_row),
        .col_shift       (col_shift),
        .column          (column)
    );

    utx_enc_rotator u_rotator (
        .clk     (clk),
        .hold    (stall),
        .column  (column),
        .shift   (col_shift),
        .rotated (rotated)
    );

    // accumulator
    utx_enc_acc_port u_acc_port (
        .clk         (clk),
        .rst_n       (rst_n),
        .acc_req     (acc_req),
        .acc_slot    (acc_slot),
        .acc_row     (acc_row),
        .acc_grant   (acc_grant),
        .stall       (stall),
        .enc_read    (enc_read),
        .enc_address (enc_address),
        .ram_ren     (acc_ren),
        .ram_raddr   (acc_raddr)
    );

    utx_enc_rmw u_rmw (
        .clk          (clk),
        .rst_n        (rst_n),
        .stall        (stall),
        .clear        (enc_start[0] | enc_start[1]),
        .slot         ({channel, buffer}),
        .col_valid    (col_valid),
        .col_end      (col_end),
        .col_apply    (col_apply),
        .col_row      (col_row),
        .rotated      (rotated),
        .ram_rdata    (acc_rdata),
        .enc_read     (enc_read),
        .enc_address  (enc_address),
        .ram_wen      (acc_wen),
        .ram_waddr    (acc_waddr),
        .ram_wdata    (acc_wdata),
        .codeword_end (codeword_end),
        .slot_touched (slot_touched)
    );

    // Macro k holds row bits 64k + 63 to 64k.
    utx_acc_ram u_acc_ram0 (
        .clk   (clk),
        .ren   (acc_ren),
        .raddr (acc_raddr),
        .rdata (acc_rdata[63:0]),
        .wen   (acc_wen),
        .waddr (acc_waddr),
        .wdata (acc_wdata[63:0])
    );

    utx_acc_ram u_acc_ram1 (
        .clk   (clk),
        .ren   (acc_ren),
        .raddr (acc_raddr),
        .rdata (acc_rdata[127:64]),
        .wen   (acc_wen),
        .waddr (acc_waddr),
        .wdata (acc_wdata[127:64])
    );

    utx_acc_ram u_acc_ram2 (
        .clk   (clk),
        .ren   (acc_ren),
        .raddr (acc_raddr),
        .rdata (acc_rdata[191:128]),
        .wen   (acc_wen),
        .waddr (acc_waddr),
        .wdata (acc_wdata[191:128])
    );

    utx_acc_ram u_acc_ram3 (
        .clk   (clk),
        .ren   (acc_ren),
        .raddr (acc_raddr),
        .rdata (acc_rdata[255:192]),
        .wen   (acc_wen),
        .waddr (acc_waddr),
        .wdata (acc_wdata[255:192])
    );

endmodule

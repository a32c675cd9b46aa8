// Staging buffer control

module utx_buffer_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        claim,
    output reg         fill_next,
    output wire        may_claim,

    input  wire        close,
    input  wire        close_buffer,
    input  wire [5:0]  close_columns,
    input  wire        close_last,
    input  wire [31:0] close_deadline,

    output reg  [13:0] write_limit,

    output reg         cand_valid,
    output reg         cand_buffer,
    output reg  [5:0]  cand_columns,
    output reg  [31:0] cand_deadline,
    input  wire        enc_start,
    input  wire        enc_done,

    output reg         tx_valid,
    output reg         tx_buffer,
    output reg  [5:0]  tx_columns,
    output reg         tx_last,
    input  wire        tx_start,
    input  wire [5:0]  tx_column_read,
    input  wire        tx_info_done,
    input  wire        tx_parity_done,

    output reg  [8:0]  credit_free,
    output wire        need,
    output wire        holding,

    input  wire        monitor_write,
    input  wire        monitor_buffer,
    input  wire [5:0]  monitor_column
);

    localparam [2:0] EMPTY    = 3'd0;
    localparam [2:0] FILLING  = 3'd1;
    localparam [2:0] FULL     = 3'd2;
    localparam [2:0] ENCODING = 3'd3;
    localparam [2:0] ENCODED  = 3'd4;

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] INFO   = 2'd1;
    localparam [1:0] PARITY = 2'd2;

    reg [2:0]  fill [0:1];
    reg [1:0]  send [0:1];
    reg [5:0]  columns [0:1];
    reg [1:0]  last;
    reg [31:0] deadline [0:1];

    // next codeword in order for the encoder, the framer, and each send step
    reg encode_ptr;
    reg send_ptr;
    reg info_ptr;
    reg parity_ptr;

    reg [2:0] fill_new [0:1];
    reg [1:0] send_new [0:1];

    // places of each buffer given back to the credit
    reg [7:0] returned [0:1];

    // Whole blocks below a column: floor(256 c / 66), at most 220
    function automatic [7:0] places_below(input [6:0] read_columns);
        reg [13:0] blocks;
        begin
            blocks = {read_columns, 7'd0} / 14'd33;
            places_below = (blocks > 14'd220) ? 8'd220 : blocks[7:0];
        end
    endfunction


    // state after this cycle's events
    always @(*) begin
        for (int b = 0; b < 2; b = b + 1) begin
            fill_new[b] = fill[b];
            send_new[b] = send[b];
            if (claim && (fill_next == b[0])) begin
                fill_new[b] = FILLING;
            end
            if (close && (close_buffer == b[0])) begin
                fill_new[b] = FULL;
            end
            if (enc_start && (encode_ptr == b[0])) begin
                fill_new[b] = ENCODING;
            end
            if (enc_done && (encode_ptr == b[0])) begin
                fill_new[b] = ENCODED;
            end
            if (tx_start && (send_ptr == b[0])) begin
                fill_new[b] = EMPTY;
                send_new[b] = INFO;
            end
            if (tx_info_done && (info_ptr == b[0])) begin
                send_new[b] = PARITY;
            end
            if (tx_parity_done && (parity_ptr == b[0])) begin
                send_new[b] = IDLE;
            end
        end
    end

    wire encode_ptr_new = encode_ptr ^ enc_done;
    wire send_ptr_new = send_ptr ^ tx_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int b = 0; b < 2; b = b + 1) begin
                fill[b] <= EMPTY;
                send[b] <= IDLE;
            end
            fill_next <= 1'b0;
            encode_ptr <= 1'b0;
            send_ptr <= 1'b0;
            info_ptr <= 1'b0;
            parity_ptr <= 1'b0;
            cand_valid <= 1'b0;
            tx_valid <= 1'b0;
            write_limit <= {7'd64, 7'd64};
        end else begin
            for (int b = 0; b < 2; b = b + 1) begin
                fill[b] <= fill_new[b];
                send[b] <= send_new[b];
                if (send_new[b] != INFO) begin
                    write_limit[7*b+:7] <= 7'd64;
                end else if (tx_start && (send_ptr == b[0])) begin
                    write_limit[7*b+:7] <= 7'd0;
                end else begin
                    write_limit[7*b+:7] <= {1'b0, tx_column_read};
                end
            end
            fill_next <= fill_next ^ claim;
            encode_ptr <= encode_ptr_new;
            send_ptr <= send_ptr_new;
            info_ptr <= info_ptr ^ tx_info_done;
            parity_ptr <= parity_ptr ^ tx_parity_done;
            cand_valid <= (fill_new[encode_ptr_new] == FULL) & (send_new[encode_ptr_new] == IDLE);
            tx_valid <= fill_new[send_ptr_new] == ENCODED;
        end
    end

    // Return a buffer's places as the framer reads past them
    // The packer writes a column only below the framer's read, so a place counts as
    // credit only once write_limit has passed it, and all 220 count once the buffer
    // has left INFO. The count of whole blocks is registered first, so the limit's drop
    // to 0 at tx_start reaches it an edge later, and returned clears in that edge.
    reg [7:0] below [0:1];
    reg [1:0] start_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            below[0] <= 8'd220;
            below[1] <= 8'd220;
            returned[0] <= 8'd220;
            returned[1] <= 8'd220;
            start_seen <= 2'b00;
            credit_free <= 9'd0;
        end else begin
            below[0] <= places_below(write_limit[6:0]);
            below[1] <= places_below(write_limit[13:7]);
            start_seen <= {tx_start && send_ptr, tx_start && !send_ptr};
            returned[0] <= start_seen[0] ? 8'd0 : below[0];
            returned[1] <= start_seen[1] ? 8'd0 : below[1];
            credit_free <= (start_seen[0] ? 9'd0 : {1'b0, below[0] - returned[0]})
                         + (start_seen[1] ? 9'd0 : {1'b0, below[1] - returned[1]});
        end
    end

    // closed codeword description
    always @(posedge clk) begin
        if (close) begin
            columns[close_buffer] <= close_columns;
            last[close_buffer] <= close_last;
            deadline[close_buffer] <= close_deadline;
        end
    end

    always @(posedge clk) begin
        cand_buffer <= encode_ptr_new;
        cand_columns <= (close && (close_buffer == encode_ptr_new)) ? close_columns : columns[encode_ptr_new];
        cand_deadline <= (close && (close_buffer == encode_ptr_new)) ? close_deadline : deadline[encode_ptr_new];
        tx_buffer <= send_ptr_new;
        tx_columns <= columns[send_ptr_new];
        tx_last <= last[send_ptr_new];
    end

    assign may_claim = fill[fill_next] == EMPTY;
    assign need = (fill[0] == FULL) | (fill[0] == ENCODING) | (fill[0] == ENCODED) | (send[0] != IDLE)
                | (fill[1] == FULL) | (fill[1] == ENCODING) | (fill[1] == ENCODED) | (send[1] != IDLE);
    // Hold the trunk until every place has gone back to the credit, so that no return is
    // left in the registers of a stopped trunk
    assign holding = (fill[0] != EMPTY) | (send[0] != IDLE) | (fill[1] != EMPTY) | (send[1] != IDLE)
                   | (returned[0] != 8'd220) | (returned[1] != 8'd220) | (start_seen != 2'b00);

    // A staging column may be written only while its buffer is filling and,
    // if the framer is still reading that buffer, behind the framer.
    always @(posedge clk) begin
        if (rst_n && monitor_write) begin
            assert ((fill[monitor_buffer] == FILLING)
                    && ((send[monitor_buffer] != INFO) || (monitor_column < tx_column_read)))
                else $error("staging write to buffer %0d column %0d breaks ownership", monitor_buffer, monitor_column);
        end
    end

endmodule

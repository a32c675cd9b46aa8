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

    // steps of each buffer's places given back to the credit
    reg [1:0] steps [0:1];
    reg [1:0] all_returned;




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
    // credit only once write_limit has passed it. The places come back in steps at 15, 29
    // and 43 columns read, the whole blocks below each (floor(256 c / 66): 58, 112, 166),
    // and the rest of the 220 once the buffer has left INFO or was discarded.
    function automatic [6:0] step_column(input [1:0] step);
        case (step)
            2'd0: step_column = 7'd15;
            2'd1: step_column = 7'd29;
            default: step_column = 7'd43;
        endcase
    endfunction

    function automatic [7:0] step_places(input [1:0] step);
        case (step)
            2'd0: step_places = 8'd58;
            default: step_places = 8'd54;
        endcase
    endfunction

    function automatic [7:0] rest_places(input [1:0] step);
        case (step)
            2'd0: rest_places = 8'd220;
            2'd1: rest_places = 8'd162;
            2'd2: rest_places = 8'd108;
            default: rest_places = 8'd54;
        endcase
    endfunction

    reg [1:0] step_now;
    reg [1:0] rest_now;
    reg [8:0] free_next;

    always @(*) begin
        free_next = 9'd0;
        for (int b = 0; b < 2; b = b + 1) begin
            step_now[b] = 1'b0;
            rest_now[b] = 1'b0;
            if (!(tx_start && (send_ptr == b[0]))) begin
                if ((send[b] != INFO) && !all_returned[b]) begin
                    rest_now[b] = 1'b1;
                    free_next = free_next + {1'b0, rest_places(steps[b])};
                end else if ((send[b] == INFO) && (steps[b] != 2'd3) && (write_limit[7*b+:7] >= step_column(steps[b]))) begin
                    step_now[b] = 1'b1;
                    free_next = free_next + {1'b0, step_places(steps[b])};
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            steps[0] <= 2'd0;
            steps[1] <= 2'd0;
            all_returned <= 2'b11;
            credit_free <= 9'd0;
        end else begin
            credit_free <= free_next;
            for (int b = 0; b < 2; b = b + 1) begin
                if (tx_start && (send_ptr == b[0])) begin
                    steps[b] <= 2'd0;
                    all_returned[b] <= 1'b0;
                end else if (rest_now[b]) begin
                    all_returned[b] <= 1'b1;
                end else if (step_now[b]) begin
                    steps[b] <= steps[b] + 2'd1;
                end
            end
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
                   | (all_returned != 2'b11) | (credit_free != 9'd0);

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

// Encoder control and table window

module utx_enc_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pick_ready,
    input  wire        pick_channel,
    input  wire [1:0]  cand_buffer,
    input  wire [11:0] cand_columns,
    input  wire        tbl_req,
    input  wire        stage_read,
    input  wire        acc_write,
    input  wire        codeword_end,
    output wire        start,
    output wire        window_go,
    output reg         window_wait,
    output reg         channel,
    output reg         buffer,
    output reg  [5:0]  columns,
    output reg  [1:0]  enc_start,
    output reg  [1:0]  enc_done,
    output reg         tbl_ack,
    output reg         busy,
    output reg  [15:0] max_cycles
);

    reg        running;
    reg        window_issue;
    reg        counting;
    reg        wrote;
    reg [15:0] cycle_count;
    reg [15:0] last_write;
    wire       idle;

    // Table accesses go first, and only between codewords.
    assign idle      = ~running & ~window_issue & ~window_wait & ~tbl_ack;
    assign window_go = idle & tbl_req;
    assign start     = idle & ~tbl_req & pick_ready;

    // state
    always @(posedge clk) begin
        if (!rst_n) begin
            running      <= 1'b0;
            window_issue <= 1'b0;
            window_wait  <= 1'b0;
            tbl_ack      <= 1'b0;
            busy         <= 1'b0;
            enc_start    <= 2'b00;
            enc_done     <= 2'b00;
            channel      <= 1'b0;
            buffer       <= 1'b0;
            columns      <= 6'd0;
        end else begin
            running      <= start | (running & ~codeword_end);
            window_issue <= window_go;
            window_wait  <= window_issue;
            tbl_ack      <= window_wait;
            busy         <= start | window_go | (running & ~codeword_end) | window_issue | window_wait;
            enc_start    <= {start & pick_channel, start & ~pick_channel};
            enc_done     <= {running & codeword_end & channel, running & codeword_end & ~channel};
            if (start) begin
                channel <= pick_channel;
                buffer  <= pick_channel ? cand_buffer[1] : cand_buffer[0];
                columns <= pick_channel ? cand_columns[11:6] : cand_columns[5:0];
            end
        end
    end

    // Count from the first staging read, note the count at each write
    always @(posedge clk) begin
        if (!rst_n) begin
            counting    <= 1'b0;
            wrote       <= 1'b0;
            cycle_count <= 16'd0;
            last_write  <= 16'd0;
            max_cycles  <= 16'd0;
        end else begin
            if (start) begin
                counting    <= 1'b0;
                wrote       <= 1'b0;
                cycle_count <= 16'd1;
            end else if (running & (counting | stage_read)) begin
                counting <= 1'b1;
                if (cycle_count != 16'hFFFF) begin
                    cycle_count <= cycle_count + 16'd1;
                end
            end
            if (acc_write) begin
                wrote      <= 1'b1;
                last_write <= cycle_count;
            end
            if (running & codeword_end & wrote & (last_write > max_cycles)) begin
                max_cycles <= last_write;
            end
        end
    end

endmodule

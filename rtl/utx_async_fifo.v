// Lane asynchronous FIFO

module utx_async_fifo (
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire        wr_other_rst,
    input  wire        wr_en,
    input  wire [65:0] wr_data,
    output reg         wr_almost_full,
    output wire        wr_not_empty,

    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        rd_other_rst,
    input  wire        rd_en,
    output wire [65:0] rd_data,
    output wire        rd_empty
);

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary[3] = gray[3];
            gray_to_binary[2] = gray[3] ^ gray[2];
            gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    reg  [65:0] memory [0:7];
    reg         wr_full;

    reg  [3:0]  write_binary;
    reg  [3:0]  write_gray;
    reg  [3:0]  read_seen;
    wire [3:0]  read_gray_synced;

    reg  [3:0]  read_binary;
    reg  [3:0]  read_gray;
    wire [3:0]  write_gray_synced;

    wire        write_clear;
    wire        read_clear;
    wire        write_accept;
    wire [3:0]  write_next;
    wire [3:0]  read_next;
    wire [3:0]  level;

    // Clear each side on either reset so both start from zero together
    assign write_clear = !wr_rst_n || wr_other_rst;
    assign read_clear = !rd_rst_n || rd_other_rst;

    // Write side
    assign write_accept = wr_en && !wr_full;
    assign write_next = write_binary + 4'd1;

    always @(posedge wr_clk) begin
        if (write_accept)
            memory[write_binary[2:0]] <= wr_data;
    end

    always @(posedge wr_clk) begin
        if (write_clear) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
        end else if (write_accept) begin
            write_binary <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[3:1]};
        end
    end

    utx_sync2 #(
        .WIDTH(4)
    ) u_read_sync (
        .clk(wr_clk),
        .d(read_gray),
        .q(read_gray_synced)
    );

    // Convert the synchronized read pointer one cycle late. The level can only
    // read high from it, so the flags stay safe.
    always @(posedge wr_clk) begin
        if (write_clear)
            read_seen <= 4'd0;
        else
            read_seen <= gray_to_binary(read_gray_synced);
    end

    assign level = write_binary - read_seen;
    assign wr_not_empty = level != 4'd0;

    // Register the flags for the level after this edge's write
    always @(posedge wr_clk) begin
        if (write_clear) begin
            wr_full <= 1'b0;
            wr_almost_full <= 1'b0;
        end else if (write_accept) begin
            wr_full <= level >= 4'd7;
            wr_almost_full <= level >= 4'd6;
        end else begin
            wr_full <= level >= 4'd8;
            wr_almost_full <= level >= 4'd7;
        end
    end

    // Read side
    utx_sync2 #(
        .WIDTH(4)
    ) u_write_sync (
        .clk(rd_clk),
        .d(write_gray),
        .q(write_gray_synced)
    );

    assign rd_empty = read_gray == write_gray_synced;
    assign rd_data = memory[read_binary[2:0]];
    assign read_next = read_binary + 4'd1;

    always @(posedge rd_clk) begin
        if (read_clear) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
        end else if (rd_en && !rd_empty) begin
            read_binary <= read_next;
            read_gray <= read_next ^ {1'b0, read_next[3:1]};
        end
    end

endmodule

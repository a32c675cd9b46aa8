// Staging port of one channel

module utx_stage_port (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         frame_read,
    input  wire         frame_buffer,
    input  wire [5:0]   frame_column,
    output wire [255:0] frame_data,

    input  wire         encode_read,
    input  wire         encode_buffer,
    input  wire [5:0]   encode_column,
    output wire [255:0] encode_data,

    input  wire         write_request,
    input  wire         write_buffer,
    input  wire [5:0]   write_column,
    input  wire [255:0] write_data,
    output wire         write_grant,

    output wire         monitor_write,
    output wire         monitor_buffer,
    output wire [5:0]   monitor_column
);

    reg frame_select;
    reg encode_select;

    wire [255:0] read_data [0:1];
    wire [1:0]   frame_hit;
    wire [1:0]   encode_hit;
    wire [1:0]   write_hit;

    // reads are always served; a write waits for a cycle its macro is free
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_macro
            assign frame_hit[b] = frame_read & (frame_buffer == b);
            assign encode_hit[b] = encode_read & (encode_buffer == b);
            assign write_hit[b] = write_request & (write_buffer == b) & ~frame_hit[b] & ~encode_hit[b];

            utx_stage_ram u_ram (
                .clk        (clk),
                .enable     (frame_hit[b] | encode_hit[b] | write_hit[b]),
                .write      (write_hit[b]),
                .column     (frame_hit[b] ? frame_column : encode_hit[b] ? encode_column : write_column),
                .write_data (write_data),
                .read_data  (read_data[b])
            );
        end
    endgenerate

    assign write_grant = |write_hit;
    assign monitor_write = write_grant;
    assign monitor_buffer = write_buffer;
    assign monitor_column = write_column;

    // read data comes straight from the macro that was read
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_select <= 1'b0;
            encode_select <= 1'b0;
        end else begin
            if (frame_read) begin
                frame_select <= frame_buffer;
            end
            if (encode_read) begin
                encode_select <= encode_buffer;
            end
        end
    end

    assign frame_data = frame_select ? read_data[1] : read_data[0];
    assign encode_data = encode_select ? read_data[1] : read_data[0];

    // The encoder and the framer never own one buffer at the same time.
    always @(posedge clk) begin
        if (rst_n && frame_read && encode_read) begin
            assert (frame_buffer != encode_buffer)
                else $error("encoder and framer read staging buffer %0d together", frame_buffer);
        end
    end

endmodule

// Idle deletion and codeword cut

module utx_idle_del #(
    parameter COUNT_BITS = 5
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire [COUNT_BITS-1:0] queue_level,
    input  wire [102:0]          queue_entry0,
    input  wire [102:0]          queue_entry1,
    output wire [1:0]            read_count,

    output reg                   out_valid,
    output reg  [1:0]            out_count,
    output reg  [131:0]          out_data,
    output reg                   out_first,
    output reg  [31:0]           out_side,
    output reg                   out_close,
    output reg                   out_last,
    output reg                   out_endmark,
    output reg  [7:0]            out_blocks,
    input  wire                  out_ready,

    output reg  [1:0]            deleted,
    output reg  [1:0]            idle_read
);

    localparam [5:0] DELETE_LIMIT = 6'd40;
    localparam [7:0] FULL_BLOCKS = 8'd220;

    // blocks passed and idles deleted in the current codeword
    reg [7:0] codeword_blocks;
    reg [5:0] codeword_deleted;

    wire [65:0] block0 = queue_entry0[65:0];
    wire [65:0] block1 = queue_entry1[65:0];
    wire [31:0] side0 = queue_entry0[97:66];
    wire [31:0] side1 = queue_entry1[97:66];
    wire header0 = queue_entry0[98];
    wire header1 = queue_entry1[98];
    wire first0 = queue_entry0[99];
    wire first1 = queue_entry1[99];
    wire last0 = queue_entry0[100];
    wire last1 = queue_entry1[100];
    wire endmark0 = queue_entry0[101];
    wire endmark1 = queue_entry1[101];
    wire idle0 = queue_entry0[102];
    wire idle1 = queue_entry1[102];

    wire advance = ~out_valid | out_ready;
    wire have0 = queue_level != {COUNT_BITS{1'b0}};
    wire have1 = queue_level > {{(COUNT_BITS-1){1'b0}}, 1'b1};

    // count limits, compared on the registers beside the queue read
    wire room_one = codeword_deleted < DELETE_LIMIT;
    wire room_two = codeword_deleted < DELETE_LIMIT - 6'd1;
    wire full_one = codeword_blocks == FULL_BLOCKS - 8'd1;
    wire full_two = codeword_blocks == FULL_BLOCKS - 8'd2;

    // first entry
    wire marker0 = have0 & endmark0;
    wire drop0 = have0 & ~endmark0 & idle0 & ~header0 & ~last0 & room_one;
    wire keep0 = have0 & ~endmark0 & ~drop0;
    wire close0 = keep0 & (full_one | last0);

    // second entry, only within the same codeword; a marker waits a cycle
    wire try1 = have0 & have1 & ~marker0 & ~close0 & ~endmark1;
    wire drop1 = try1 & idle1 & ~header1 & ~last1 & (drop0 ? room_two : room_one);
    wire keep1 = try1 & ~drop1;
    wire close1 = keep1 & ((keep0 ? full_two : full_one) | last1);

    // counts after this cycle
    wire [7:0] blocks_plus1 = codeword_blocks + 8'd1;
    wire [7:0] blocks_plus2 = codeword_blocks + 8'd2;
    wire [5:0] deleted_plus1 = codeword_deleted + 6'd1;
    wire [5:0] deleted_plus2 = codeword_deleted + 6'd2;
    wire [7:0] blocks1 = (keep0 & keep1) ? blocks_plus2 : (keep0 | keep1) ? blocks_plus1 : codeword_blocks;
    wire [5:0] deleted1 = (drop0 & drop1) ? deleted_plus2 : (drop0 | drop1) ? deleted_plus1 : codeword_deleted;

    wire close = marker0 | close0 | close1;
    wire produce = marker0 | keep0 | keep1;

    assign read_count = advance ? ({1'b0, have0} + {1'b0, try1}) : 2'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            codeword_blocks <= 8'd0;
            codeword_deleted <= 6'd0;
            deleted <= 2'd0;
            idle_read <= 2'd0;
        end else begin
            deleted <= 2'd0;
            idle_read <= 2'd0;
            if (advance) begin
                out_valid <= produce;
                deleted <= {1'b0, drop0} + {1'b0, drop1};
                idle_read <= {1'b0, have0 & idle0} + {1'b0, try1 & idle1};
                if (close) begin
                    codeword_blocks <= 8'd0;
                    codeword_deleted <= 6'd0;
                end else begin
                    codeword_blocks <= blocks1;
                    codeword_deleted <= deleted1;
                end
            end
        end
    end

    // kept blocks packed from the bottom
    always @(posedge clk) begin
        if (advance) begin
            out_count <= {1'b0, keep0} + {1'b0, keep1};
            out_data <= keep0 ? {block1 & {66{keep1}}, block0} : {66'd0, block1 & {66{keep1}}};
            out_first <= keep0 ? first0 : first1;
            out_side <= (keep0 | marker0) ? side0 : side1;
            out_close <= close;
            out_last <= (close0 & last0) | (close1 & last1);
            out_endmark <= marker0;
            out_blocks <= blocks1;
        end
    end

endmodule

// Column packer

module utx_packer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         in_valid,
    input  wire [1:0]   in_count,
    input  wire [131:0] in_data,
    input  wire         in_first,
    input  wire [31:0]  in_side,
    input  wire         in_close,
    input  wire         in_last,
    input  wire         in_endmark,
    input  wire [7:0]   in_blocks,
    output wire         in_ready,

    input  wire         claim_buffer,
    input  wire         may_claim,
    output wire         claim,

    output wire         close,
    output wire         close_buffer,
    output wire [5:0]   close_columns,
    output wire         close_last,
    output wire [31:0]  close_deadline,

    input  wire [13:0]  write_limit,
    output wire         write_request,
    output wire         write_buffer,
    output wire [5:0]   write_column,
    output wire [255:0] write_data,
    input  wire         write_grant,

    output reg  [7:0]   take,
    output reg          take_last,
    output wire         busy
);

    localparam [31:0] CODEWORD_CYCLES = 32'd785;
    localparam [7:0]  FULL_BLOCKS = 8'd220;

    // codeword being filled
    reg        open;
    reg        open_buffer;
    reg        grant_open;
    reg [31:0] deadline;
    reg [7:0]  bit_offset;
    reg [5:0]  column;

    // stage 1: blocks placed at their offset
    reg         place_valid;
    reg [387:0] place_bits;
    reg         place_spill;
    reg         place_fresh;
    reg         place_close;
    reg         place_rest;
    reg         place_split;
    reg [5:0]   place_column;
    reg         place_buffer;
    reg [5:0]   place_columns;
    reg         place_last;
    reg [31:0]  place_deadline;
    reg [7:0]   place_take;

    // stage 2: column accumulator
    reg [255:0] gather;
    reg         flush;

    // write queue, slot 0 is the head
    reg [1:0]   slot_count;
    reg         stall;
    reg [1:0]   slot_write;
    reg [1:0]   slot_close;
    reg [1:0]   slot_buffer;
    reg         slot_allowed;
    reg [5:0]   slot_column [0:1];
    reg [255:0] slot_data [0:1];
    reg [5:0]   slot_columns [0:1];
    reg [1:0]   slot_last;
    reg [31:0]  slot_deadline [0:1];
    reg [7:0]   slot_take [0:1];

    // stage 1
    wire consume = ~stall & place_valid & (flush | ~place_split);
    wire place_free = ~place_valid | consume;
    wire accept = in_valid & place_free & (open | may_claim);
    wire buffer = open ? open_buffer : claim_buffer;
    wire [8:0] bits_after = {1'b0, bit_offset} + ((in_count == 2'd2) ? 9'd132 : (in_count == 2'd1) ? 9'd66 : 9'd0);
    wire spill = bits_after[8];
    wire rest = bits_after[7:0] != 8'd0;
    wire [5:0] column_after = column + {5'd0, spill};
    wire [31:0] deadline_now = (in_first | ~grant_open) ? in_side : deadline;

    assign in_ready = place_free & (open | may_claim);
    assign claim = accept & ~open;

    always @(posedge clk) begin
        if (!rst_n) begin
            open <= 1'b0;
            grant_open <= 1'b0;
            bit_offset <= 8'd0;
            column <= 6'd0;
            place_valid <= 1'b0;
        end else begin
            if (accept) begin
                place_valid <= 1'b1;
            end else if (consume) begin
                place_valid <= 1'b0;
            end
            if (accept) begin
                if (in_close) begin
                    open <= 1'b0;
                    bit_offset <= 8'd0;
                    column <= 6'd0;
                    grant_open <= ~(in_last | in_endmark);
                end else begin
                    open <= 1'b1;
                    bit_offset <= bits_after[7:0];
                    column <= column_after;
                    grant_open <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            open_buffer <= buffer;
            deadline <= in_close ? deadline_now + CODEWORD_CYCLES : deadline_now;
            place_bits <= {256'd0, in_data} << bit_offset;
            place_spill <= spill;
            place_fresh <= bit_offset == 8'd0;
            place_close <= in_close;
            place_rest <= rest;
            place_split <= spill & in_close & rest;
            place_column <= column;
            place_buffer <= buffer;
            place_columns <= column_after + {5'd0, rest};
            place_last <= in_last | in_endmark;
            place_deadline <= deadline_now;
            place_take <= FULL_BLOCKS - in_blocks;
        end
    end

    // stage 2; a group that starts a column ignores the accumulator, which
    // has no reset
    wire [255:0] merged = (place_fresh ? 256'd0 : gather) | place_bits[255:0];
    wire push = ~stall & place_valid & (flush | place_spill | place_close);
    wire push_write = flush | place_spill | place_rest;
    wire push_close = flush | (place_close & ~place_split);
    wire [5:0] push_column = flush ? place_column + 6'd1 : place_column;
    wire [255:0] push_data = flush ? gather : merged;

    always @(posedge clk) begin
        if (!rst_n) begin
            flush <= 1'b0;
        end else if (~stall & place_valid) begin
            flush <= ~flush & place_split;
        end
    end

    always @(posedge clk) begin
        if (~stall & place_valid) begin
            if (flush) begin
                gather <= 256'd0;
            end else if (place_spill) begin
                gather <= {124'd0, place_bits[387:256]};
            end else if (place_close) begin
                gather <= 256'd0;
            end else begin
                gather <= merged;
            end
        end
    end

    // write queue
    wire pop = slot_count != 2'd0 & (~slot_write[0] | write_grant);
    wire [1:0] count_after = slot_count + {1'b0, push} - {1'b0, pop};
    wire [6:0] limit0 = slot_buffer[0] ? write_limit[13:7] : write_limit[6:0];
    wire [6:0] limit1 = slot_buffer[1] ? write_limit[13:7] : write_limit[6:0];
    wire allowed0 = {1'b0, slot_column[0]} < limit0;
    wire allowed1 = {1'b0, slot_column[1]} < limit1;
    wire load0 = pop ? ((slot_count == 2'd1) & push) : ((slot_count == 2'd0) & push);
    wire load1 = pop ? 1'b0 : ((slot_count == 2'd1) & push);
    wire shift = pop & (slot_count == 2'd2);

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_count <= 2'd0;
            stall <= 1'b0;
            slot_allowed <= 1'b0;
            take <= 8'd0;
            take_last <= 1'b0;
        end else begin
            slot_count <= count_after;
            stall <= count_after == 2'd2;
            slot_allowed <= shift ? allowed1 : (~pop & (slot_count != 2'd0) & allowed0);
            take <= (pop & slot_close[0]) ? slot_take[0] : 8'd0;
            take_last <= pop & slot_close[0] & slot_last[0];
        end
    end

    always @(posedge clk) begin
        if (shift) begin
            slot_write[0] <= slot_write[1];
            slot_close[0] <= slot_close[1];
            slot_buffer[0] <= slot_buffer[1];
            slot_column[0] <= slot_column[1];
            slot_data[0] <= slot_data[1];
            slot_columns[0] <= slot_columns[1];
            slot_last[0] <= slot_last[1];
            slot_deadline[0] <= slot_deadline[1];
            slot_take[0] <= slot_take[1];
        end else if (load0) begin
            slot_write[0] <= push_write;
            slot_close[0] <= push_close;
            slot_buffer[0] <= place_buffer;
            slot_column[0] <= push_column;
            slot_data[0] <= push_data;
            slot_columns[0] <= place_columns;
            slot_last[0] <= place_last;
            slot_deadline[0] <= place_deadline;
            slot_take[0] <= place_take;
        end
        if (load1) begin
            slot_write[1] <= push_write;
            slot_close[1] <= push_close;
            slot_buffer[1] <= place_buffer;
            slot_column[1] <= push_column;
            slot_data[1] <= push_data;
            slot_columns[1] <= place_columns;
            slot_last[1] <= place_last;
            slot_deadline[1] <= place_deadline;
            slot_take[1] <= place_take;
        end
    end

    assign write_request = (slot_count != 2'd0) & slot_write[0] & slot_allowed;
    assign write_buffer = slot_buffer[0];
    assign write_column = slot_column[0];
    assign write_data = slot_data[0];

    assign close = pop & slot_close[0];
    assign close_buffer = slot_buffer[0];
    assign close_columns = slot_columns[0];
    assign close_last = slot_last[0];
    assign close_deadline = slot_deadline[0];

    assign busy = open | place_valid | flush | (slot_count != 2'd0) | (take != 8'd0) | take_last;

endmodule

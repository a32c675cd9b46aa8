// Accumulator read-modify-write

module utx_enc_rmw (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         stall,
    input  wire         clear,
    input  wire [1:0]   slot,
    input  wire         col_valid,
    input  wire         col_end,
    input  wire         col_apply,
    input  wire [3:0]   col_row,
    input  wire [255:0] rotated,
    input  wire [255:0] ram_rdata,
    output wire         enc_read,
    output wire [5:0]   enc_address,
    output reg          ram_wen,
    output reg  [5:0]   ram_waddr,
    output wire [255:0] ram_wdata,
    output reg          codeword_end,
    output reg  [47:0]  slot_touched
);

    reg         row_valid;
    reg         row_end;
    reg         row_apply;
    reg [3:0]   row;
    reg [11:0]  touched;
    reg         use_forward;
    reg         use_ram;
    reg [255:0] forward;
    wire        issue;
    wire        same_row;
    wire        row_touched;
    wire [15:0] touched_wide;
    wire [3:0]  slot_select;

    // read stage, issued when the port is free
    assign enc_read    = row_valid & row_apply;
    assign enc_address = {slot, row};
    assign issue       = ~stall & row_valid & row_apply;

    assign touched_wide = {4'b0000, touched};
    assign row_touched  = touched_wide[row];
    assign same_row     = ram_wen & (ram_waddr[3:0] == row);

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_end   <= 1'b0;
        end else if (!stall) begin
            row_valid <= col_valid;
            row_end   <= col_end;
        end
    end

    always @(posedge clk) begin
        if (!stall) begin
            row_apply <= col_apply;
            row       <= col_row;
        end
    end

    // Choose the previous row value for the write stage as one-hot controls.
    // The RAM returns the old row when the row is written at the read's own
    // edge, so that write is forwarded from its own register.
    always @(posedge clk) begin
        if (!rst_n) begin
            ram_wen      <= 1'b0;
            codeword_end <= 1'b0;
            use_forward  <= 1'b0;
            use_ram      <= 1'b0;
        end else begin
            ram_wen      <= issue;
            codeword_end <= ~stall & row_end;
            use_forward  <= issue & same_row;
            use_ram      <= issue & ~same_row & row_touched;
        end
    end

    always @(posedge clk) begin
        ram_waddr <= {slot, row};
        forward   <= ram_wdata;
    end

    // the only RAM-to-RAM path
    assign ram_wdata = rotated ^ (({256{use_forward}} & forward) | ({256{use_ram}} & ram_rdata));

    // touched masks, set as each row's first read is issued
    always @(posedge clk) begin
        if (!rst_n) begin
            touched <= 12'd0;
        end else if (clear) begin
            touched <= 12'd0;
        end else if (issue) begin
            touched <= touched | (12'd1 << row);
        end
    end

    assign slot_select = 4'b0001 << slot;

    integer index;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_touched <= 48'd0;
        end else begin
            for (index = 0; index < 4; index = index + 1) begin
                if (clear & slot_select[index]) begin
                    slot_touched[12 * index +: 12] <= 12'd0;
                end else if (issue & slot_select[index]) begin
                    slot_touched[12 * index +: 12] <= slot_touched[12 * index +: 12] | (12'd1 << row);
                end
            end
        end
    end

endmodule

// Shift-table reader

module utx_enc_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        stall,
    input  wire        start,
    input  wire [5:0]  columns,
    input  wire        window_go,
    input  wire        window_wait,
    input  wire        tbl_write,
    input  wire [7:0]  tbl_addr,
    input  wire [31:0] tbl_wdata,
    output reg  [31:0] tbl_rdata,
    output reg         ram_ce,
    output reg         ram_we,
    output reg  [7:0]  ram_addr,
    output reg  [31:0] ram_wdata,
    input  wire [31:0] ram_rdata,
    output wire        entry_valid,
    output wire        entry_end,
    output wire        entry_load,
    output wire        entry_apply,
    output wire [3:0]  entry_row,
    output wire [5:0]  entry_column,
    output wire [7:0]  entry_shift,
    output reg         skip_event
);

    reg        fetching;
    reg        read_valid;
    reg        stalled;
    reg [19:0] held_word;
    reg        word_valid;
    reg [19:0] word;
    reg        load_next;
    reg        table_over;
    reg [7:0]  entry_count;
    wire       stop;
    wire       advance;
    wire       end_now;
    wire       take;

    // entry fields
    assign entry_shift  = word[7:0];
    assign entry_row    = word[11:8];
    assign entry_column = word[17:12];

    // Stop before a column without data, or after the last entry of the table.
    assign stop        = table_over | (entry_column >= columns);
    assign entry_valid = word_valid & ~stop;
    assign entry_end   = word_valid & stop;
    assign entry_load  = load_next;
    assign entry_apply = (entry_row <= 4'd11) & (entry_column <= 6'd56);

    assign advance = ~stall;
    assign end_now = advance & word_valid & stop;
    assign take    = advance & word_valid & ~stop;

    // fetch control
    always @(posedge clk) begin
        if (!rst_n) begin
            fetching    <= 1'b0;
            read_valid  <= 1'b0;
            stalled     <= 1'b0;
            word_valid  <= 1'b0;
            load_next   <= 1'b0;
            table_over  <= 1'b0;
            entry_count <= 8'd0;
            skip_event  <= 1'b0;
        end else begin
            stalled    <= stall;
            skip_event <= take & ~entry_apply;
            if (start) begin
                fetching    <= 1'b1;
                read_valid  <= 1'b0;
                word_valid  <= 1'b0;
                load_next   <= 1'b1;
                table_over  <= 1'b0;
                entry_count <= 8'd0;
            end else begin
                if (end_now) begin
                    fetching <= 1'b0;
                end
                if (advance) begin
                    read_valid <= fetching & ~end_now;
                    word_valid <= fetching & ~end_now & read_valid;
                end
                if (take) begin
                    load_next   <= word[18];
                    table_over  <= word[19] | (entry_count == 8'd255);
                    entry_count <= entry_count + 8'd1;
                end
            end
        end
    end

    // The RAM reads its held address again during a stall, so the word that
    // was due to advance is kept aside at the first stalled edge.
    always @(posedge clk) begin
        if (!stalled) begin
            held_word <= ram_rdata[19:0];
        end
        if (advance) begin
            word <= stalled ? held_word : ram_rdata[19:0];
        end
    end

    // RAM inputs
    always @(posedge clk) begin
        if (!rst_n) begin
            ram_ce <= 1'b0;
            ram_we <= 1'b0;
        end else begin
            ram_ce <= start | window_go | (fetching & ~end_now);
            ram_we <= window_go & tbl_write;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            ram_addr <= 8'd0;
        end else if (window_go) begin
            ram_addr <= tbl_addr;
        end else if (fetching & advance) begin
            ram_addr <= ram_addr + 8'd1;
        end
        if (window_go) begin
            ram_wdata <= tbl_wdata;
        end
        if (window_wait) begin
            tbl_rdata <= ram_rdata;
        end
    end

endmodule

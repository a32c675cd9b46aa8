// Encoder staging reads and column register

module utx_enc_column (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         stall,
    input  wire         channel,
    input  wire         buffer,
    input  wire         entry_valid,
    input  wire         entry_end,
    input  wire         entry_load,
    input  wire         entry_apply,
    input  wire [3:0]   entry_row,
    input  wire [5:0]   entry_column,
    input  wire [7:0]   entry_shift,
    output reg  [1:0]   stage_rd,
    output reg  [1:0]   stage_rd_buffer,
    output reg  [11:0]  stage_rd_column,
    input  wire [511:0] stage_rd_data,
    output reg          col_valid,
    output reg          col_end,
    output reg          col_apply,
    output reg  [3:0]   col_row,
    output reg  [7:0]   col_shift,
    output reg  [255:0] column
);

    reg         stalled;
    reg         issue_valid;
    reg         issue_end;
    reg         issue_load;
    reg         issue_apply;
    reg [3:0]   issue_row;
    reg [7:0]   issue_shift;
    reg         fetch_valid;
    reg         fetch_end;
    reg         fetch_load;
    reg         fetch_apply;
    reg [3:0]   fetch_row;
    reg [7:0]   fetch_shift;
    reg [255:0] held_column;
    wire        advance;
    wire        read_now;
    wire        load_new;
    wire        load_held;
    wire [255:0] arriving;

    assign advance  = ~stall;
    assign read_now = entry_valid & entry_load;

    // Select the codeword's channel half of the staging data.
    assign arriving = channel ? stage_rd_data[511:256] : stage_rd_data[255:0];

    // token pipeline: issue, fetch, column
    always @(posedge clk) begin
        if (!rst_n) begin
            stalled         <= 1'b0;
            issue_valid     <= 1'b0;
            issue_end       <= 1'b0;
            issue_load      <= 1'b0;
            fetch_valid     <= 1'b0;
            fetch_end       <= 1'b0;
            fetch_load      <= 1'b0;
            col_valid       <= 1'b0;
            col_end         <= 1'b0;
            stage_rd        <= 2'b00;
            stage_rd_buffer <= 2'b00;
            stage_rd_column <= 12'd0;
        end else begin
            stalled <= stall;
            if (advance) begin
                issue_valid <= entry_valid;
                issue_end   <= entry_end;
                issue_load  <= read_now;
                fetch_valid <= issue_valid;
                fetch_end   <= issue_end;
                fetch_load  <= issue_load;
                col_valid   <= fetch_valid;
                col_end     <= fetch_end;
                stage_rd    <= {read_now & channel, read_now & ~channel};
                if (read_now) begin
                    stage_rd_buffer <= {buffer, buffer};
                    stage_rd_column <= {entry_column, entry_column};
                end
            end
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            issue_apply <= entry_apply;
            issue_row   <= entry_row;
            issue_shift <= entry_shift;
            fetch_apply <= issue_apply;
            fetch_row   <= issue_row;
            fetch_shift <= issue_shift;
            col_apply   <= fetch_apply;
            col_row     <= fetch_row;
            col_shift   <= fetch_shift;
        end
    end

    // A held read repeats during a stall and its data replaces the column
    // that was due, so that column is kept aside at the first stalled edge.
    always @(posedge clk) begin
        if (!stalled) begin
            held_column <= arriving;
        end
    end

    // column register, one-hot source
    assign load_new  = advance & fetch_load & ~stalled;
    assign load_held = advance & fetch_load & stalled;

    always @(posedge clk) begin
        if (load_new | load_held) begin
            column <= ({256{load_new}} & arriving) | ({256{load_held}} & held_column);
        end
    end

endmodule

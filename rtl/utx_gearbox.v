// Lane gearbox

module utx_gearbox (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        arst_n,
    input  wire        core_rst_in_pma,
    input  wire        fifo_empty,
    input  wire [65:0] fifo_data,
    output wire        fifo_read,
    output reg  [31:0] lane_data,
    output reg         lane_tx_en,
    output reg         lane_busy,
    output reg         underrun
);

    wire        clear;
    wire        word_first;
    wire        word_last;
    wire        need_word;
    wire        take_word;
    wire        start_word;
    wire        drop_word;
    wire        starve;
    reg         tx_en_next;
    reg  [31:0] data_next;

    reg         in_burst;
    reg         high_pending;
    reg         last_word;
    reg  [31:0] high_half;

    assign clear = !rst_n || core_rst_in_pma;
    assign word_first = fifo_data[64];
    assign word_last = fifo_data[65];

    // Take a word on every other cycle of a burst, or look for the next first word
    assign need_word = !high_pending;
    assign take_word = need_word && in_burst && !fifo_empty;
    assign start_word = need_word && !in_burst && !fifo_empty && word_first;
    assign drop_word = need_word && !in_burst && !fifo_empty && !word_first;
    assign starve = need_word && in_burst && fifo_empty;
    assign fifo_read = !clear && (take_word || start_word || drop_word);

    always @(*) begin
        tx_en_next = 1'b0;
        data_next = 32'h0;
        if (!clear) begin
            if (high_pending) begin
                tx_en_next = 1'b1;
                data_next = high_half;
            end else if (take_word || start_word) begin
                tx_en_next = 1'b1;
                data_next = fifo_data[31:0];
            end
        end
    end

    // Keep tx_en off the scan chains with its own asynchronous clear, so the
    // laser turns off even while the lane clock is stopped
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            lane_tx_en <= 1'b0;
        else
            lane_tx_en <= tx_en_next;
    end

    // Clear the lane data with tx_en, because the gearbox sees the pma reset only
    // at the edge after its fall, and the data must be 0 while tx_en is 0
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n)
            lane_data <= 32'h0;
        else
            lane_data <= data_next;
    end

    always @(posedge clk) begin
        if (take_word || start_word)
            high_half <= fifo_data[63:32];
    end

    always @(posedge clk) begin
        if (clear) begin
            in_burst <= 1'b0;
            high_pending <= 1'b0;
            last_word <= 1'b0;
            underrun <= 1'b0;
        end else begin
            underrun <= starve;
            if (high_pending) begin
                high_pending <= 1'b0;
                if (last_word)
                    in_burst <= 1'b0;
            end else if (take_word || start_word) begin
                high_pending <= 1'b1;
                in_burst <= 1'b1;
                last_word <= word_last;
            end else if (starve) begin
                in_burst <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (clear)
            lane_busy <= 1'b0;
        else
            lane_busy <= in_burst || high_pending || !fifo_empty;
    end

endmodule

// Two-stage 256-bit rotator

module utx_enc_rotator (
    input  wire         clk,
    input  wire         hold,
    input  wire [255:0] column,
    input  wire [7:0]   shift,
    output reg  [255:0] rotated
);

    reg  [255:0] partial;
    reg  [3:0]   shift_high;
    wire [255:0] low_level [0:4];
    wire [255:0] high_level [0:4];

    // Rotate down by s, so output bit j takes input bit (j + s) mod 256.
    assign low_level[0]  = column;
    assign high_level[0] = partial;

    genvar level;
    generate
        for (level = 0; level < 4; level = level + 1) begin : g_level
            assign low_level[level + 1] = shift[level]
                ? {low_level[level][(1 << level) - 1:0], low_level[level][255:(1 << level)]}
                : low_level[level];
            assign high_level[level + 1] = shift_high[level]
                ? {high_level[level][(16 << level) - 1:0], high_level[level][255:(16 << level)]}
                : high_level[level];
        end
    endgenerate

    // first stage holds with the pipeline
    always @(posedge clk) begin
        if (!hold) begin
            partial    <= low_level[4];
            shift_high <= shift[7:4];
        end
    end

    // second stage
    always @(posedge clk) begin
        rotated <= high_level[4];
    end

endmodule

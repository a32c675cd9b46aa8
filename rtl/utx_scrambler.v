// Lane scrambler

module utx_scrambler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire        in_scramble,
    input  wire        in_first,
    input  wire        in_last,
    output reg         out_valid,
    output reg  [63:0] out_data,
    output reg         out_first,
    output reg         out_last
);

    // Advance the sequence x^58 + x^39 + 1 by one word. Bit k of a key word is
    // p[n + k] for the word's first stream bit n, so the 64 bits that follow are
    // built one at a time from the bits 39 and 58 places before them.
    function [63:0] next_key;
        input [63:0] key;
        reg   [127:0] sequence_bits;
        integer k;
        begin
            sequence_bits = {64'h0, key};
            for (k = 64; k < 128; k = k + 1)
                sequence_bits[k] = sequence_bits[k - 39] ^ sequence_bits[k - 58];
            next_key = sequence_bits[127:64];
        end
    endfunction

    // First key word from the all-ones seed of the register's length
    function [63:0] first_key;
        input integer length;
        reg   [63:0] sequence_bits;
        integer k;
        begin
            sequence_bits = 64'h0;
            for (k = 0; k < 64; k = k + 1) begin
                if (k < length)
                    sequence_bits[k] = 1'b1;
                else
                    sequence_bits[k] = sequence_bits[k - 39] ^ sequence_bits[k - 58];
            end
            first_key = sequence_bits;
        end
    endfunction

    localparam [63:0] SEED_KEY = first_key(58);

    reg [63:0] key;

    // Hold the seed through the unscrambled words ahead of each codeword run
    always @(posedge clk) begin
        if (in_valid) begin
            if (in_scramble)
                key <= next_key(key);
            else
                key <= SEED_KEY;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            if (in_scramble)
                out_data <= in_data ^ key;
            else
                out_data <= in_data;
            out_first <= in_first;
            out_last <= in_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

endmodule

// Grant block capacity

module utx_grant_capacity (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [15:0] length,
    input  wire [7:0]  sp_words,
    output reg         done,
    output reg  [15:0] capacity
);

    localparam [3:0] IDLE   = 4'd0;
    localparam [3:0] WORDS  = 4'd1;
    localparam [3:0] DIV3   = 4'd2;
    localparam [3:0] DIV0   = 4'd5;
    localparam [3:0] TAIL   = 4'd6;
    localparam [3:0] PARTS  = 4'd7;
    localparam [3:0] FINISH = 4'd8;

    reg [3:0]  phase;
    reg        negative;
    reg [16:0] remainder;
    reg [7:0]  quotient;
    reg [5:0]  tail_columns;
    reg [15:0] full_high;
    reg [15:0] full_low;
    reg [15:0] full_blocks;
    reg [7:0]  tail_blocks;

    // lane words left for codewords
    wire [17:0] words_total = {2'b00, length} + {7'd0, length[15:5]};
    wire [17:0] words = words_total - {10'd0, sp_words} - 18'd2;

    // radix-4 step against 270, 540 and 810 shifted to this digit
    reg  [17:0] divisor1;
    reg  [17:0] divisor2;
    reg  [17:0] divisor3;

    always @(*) begin
        case (phase)
            DIV3: begin
                divisor1 = 18'd17280;
                divisor2 = 18'd34560;
                divisor3 = 18'd51840;
            end
            4'd3: begin
                divisor1 = 18'd4320;
                divisor2 = 18'd8640;
                divisor3 = 18'd12960;
            end
            4'd4: begin
                divisor1 = 18'd1080;
                divisor2 = 18'd2160;
                divisor3 = 18'd3240;
            end
            default: begin
                divisor1 = 18'd270;
                divisor2 = 18'd540;
                divisor3 = 18'd810;
            end
        endcase
    end

    wire [17:0] trial1 = {1'b0, remainder} - divisor1;
    wire [17:0] trial2 = {1'b0, remainder} - divisor2;
    wire [17:0] trial3 = {1'b0, remainder} - divisor3;

    // last codeword columns from the remaining words
    wire [8:0] rest_words = remainder[8:0];
    wire [6:0] rest_columns = rest_words[8:2] - 7'd10 - {6'd0, ~rest_words[1]};
    wire [5:0] last_columns = (rest_columns > 7'd56) ? 6'd56 : rest_columns[5:0];

    // floor(256 t / 66) = 4t - ceil(4t / 33)
    wire [7:0] tail_four = {tail_columns, 2'b00};
    wire [2:0] tail_correction = {2'b00, tail_four > 8'd0} + {2'b00, tail_four > 8'd33}
                               + {2'b00, tail_four > 8'd66} + {2'b00, tail_four > 8'd99}
                               + {2'b00, tail_four > 8'd132} + {2'b00, tail_four > 8'd165}
                               + {2'b00, tail_four > 8'd198};
    wire [7:0] tail_quotient = tail_four - {5'd0, tail_correction};

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= WORDS;
                    end
                end
                FINISH: begin
                    phase <= IDLE;
                    done <= 1'b1;
                end
                default: begin
                    phase <= phase + 4'd1;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        case (phase)
            WORDS: begin
                negative <= words[17];
                remainder <= words[16:0];
                quotient <= 8'd0;
            end
            TAIL: begin
                tail_columns <= (rest_words >= 9'd46) ? last_columns : 6'd0;
                full_high <= {quotient, 7'd0} + {1'b0, quotient, 6'd0};
                full_low <= {4'd0, quotient, 4'd0} + {5'd0, quotient, 3'd0} + {6'd0, quotient, 2'd0};
            end
            PARTS: begin
                tail_blocks <= tail_quotient;
                full_blocks <= full_high + full_low;
            end
            FINISH: begin
                capacity <= negative ? 16'd0 : full_blocks + {8'd0, tail_blocks};
            end
            default: begin
                if (phase >= DIV3 && phase <= DIV0) begin
                    if (!trial3[17]) begin
                        remainder <= trial3[16:0];
                        quotient <= {quotient[5:0], 2'd3};
                    end else if (!trial2[17]) begin
                        remainder <= trial2[16:0];
                        quotient <= {quotient[5:0], 2'd2};
                    end else if (!trial1[17]) begin
                        remainder <= trial1[16:0];
                        quotient <= {quotient[5:0], 2'd1};
                    end else begin
                        quotient <= {quotient[5:0], 2'd0};
                    end
                end
            end
        endcase
    end

endmodule

// Encoder earliest-deadline pick

module utx_enc_sched (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  cand_valid,
    input  wire [63:0] cand_deadline,
    output wire        pick_ready,
    output reg         pick_channel
);

    reg  [1:0]  seen_valid;
    wire        earlier;

    // Deadlines wrap with the local time, so compare their signed difference.
    assign earlier = $signed(cand_deadline[63:32] - cand_deadline[31:0]) < 0;

    // channel 1 only when strictly earlier
    always @(posedge clk) begin
        if (!rst_n) begin
            seen_valid   <= 2'b00;
            pick_channel <= 1'b0;
        end else begin
            seen_valid   <= cand_valid;
            pick_channel <= cand_valid[1] & (~cand_valid[0] | earlier);
        end
    end

    // The pick is one cycle old, so it stands only while the offered set is unchanged.
    assign pick_ready = (seen_valid != 2'b00) & (seen_valid == cand_valid);

endmodule

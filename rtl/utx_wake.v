// Trunk wake control

module utx_wake (
    // core side
    input  wire       clk_core,
    input  wire       rst_n_core,
    input  wire       pma_rst_in_core,
    input  wire [1:0] grant_active,
    input  wire [1:0] chan_busy,
    input  wire [1:0] framer_busy,
    input  wire       enc_need,
    input  wire       enc_busy,
    input  wire       table_pending,
    input  wire       grant_valid,
    input  wire [1:0] grant_queued,
    input  wire       grant_busy,
    output reg  [1:0] wake_ch,
    output reg        wake_enc,
    output reg        wake_grant,

    // pma side
    input  wire       clk_pma,
    input  wire       rst_n_pma,
    input  wire       core_rst_in_pma,
    input  wire [1:0] lane_busy,
    output wire [1:0] wake_lane
);

    wire [1:0] channel_awake;
    wire [1:0] channel_in_pma;
    wire [1:0] lane_awake;

    // Wake the channel trunks
    // Keep them open while the pma reset is seen so that the FIFO write sides clear.
    assign channel_awake = grant_active | chan_busy | framer_busy;

    always @(posedge clk_core) begin
        if (!rst_n_core)
            wake_ch <= 2'b11;
        else if (pma_rst_in_core)
            wake_ch <= 2'b11;
        else
            wake_ch <= channel_awake;
    end

    // Wake the encoder trunk
    always @(posedge clk_core) begin
        if (!rst_n_core)
            wake_enc <= 1'b1;
        else
            wake_enc <= enc_need || enc_busy || table_pending;
    end

    // Wake the grant trunk
    // An offered grant wakes it, so the capacity unit starts at the next edge.
    always @(posedge clk_core) begin
        if (!rst_n_core)
            wake_grant <= 1'b1;
        else
            wake_grant <= grant_valid || grant_busy || (grant_queued != 2'b00);
    end

    // Carry the channel wake into the pma domain
    utx_sync2 #(
        .WIDTH(2)
    ) u_channel_sync (
        .clk(clk_pma),
        .d  (wake_ch),
        .q  (channel_in_pma)
    );

    assign lane_awake = channel_in_pma | lane_busy;

    // Wake the lane trunks and hold them four cycles longer
    // Keep them open while the core reset is seen so that the FIFO read sides clear.
    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            reg [2:0] hold;
            reg       wake;

            always @(posedge clk_pma) begin
                if (!rst_n_pma) begin
                    hold <= 3'd0;
                    wake <= 1'b1;
                end else if (core_rst_in_pma) begin
                    hold <= 3'd0;
                    wake <= 1'b1;
                end else begin
                    if (lane_awake[lane])
                        hold <= 3'd4;
                    else if (hold != 3'd0)
                        hold <= hold - 3'd1;
                    wake <= lane_awake[lane] || (hold != 3'd0);
                end
            end

            assign wake_lane[lane] = wake;
        end
    endgenerate

endmodule

// Event pulse crossing

module utx_event_sync (
    input  wire src_clk,
    input  wire src_clear,
    input  wire src_pulse,
    input  wire dst_clk,
    input  wire dst_enable,
    output reg  dst_pulse
);

    reg  toggle;
    reg  seen;
    wire toggle_synced;

    // Flip a toggle for every source pulse
    always @(posedge src_clk) begin
        if (src_clear)
            toggle <= 1'b0;
        else if (src_pulse)
            toggle <= !toggle;
    end

    utx_sync2 #(
        .WIDTH(1)
    ) u_toggle_sync (
        .clk(dst_clk),
        .d(toggle),
        .q(toggle_synced)
    );

    // Follow the toggle even while disabled, so a source clear makes no event
    always @(posedge dst_clk) begin
        seen <= toggle_synced;
    end

    always @(posedge dst_clk) begin
        if (!dst_enable)
            dst_pulse <= 1'b0;
        else
            dst_pulse <= toggle_synced != seen;
    end

endmodule

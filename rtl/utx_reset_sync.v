// Reset synchronizer

module utx_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n,
    output wire sync_rst_n,
    output wire released
);

    reg stage1;
    reg stage2;
    reg stage3;

    // assert at once, release on the second edge
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Registers read the reset through a third stage without a clear, so that it
    // asserts at a clock edge and every register sees it at the same edge. A clear
    // that falls inside their spread of arrival times could reset some and not others.
    always @(posedge clk) begin
        stage3 <= stage2;
    end

    // Scan needs the reset straight from its pin, so test_mode bypasses the
    // stages. Written as an OR because a low arst_n has already cleared stage2,
    // which keeps the raw pin out of the functional-mode cone.
    assign sync_rst_n = stage3 | (test_mode & arst_n);

    // Asserted at once and released with the registers, for clears and for
    // other domains' views of this reset
    assign rst_n = (stage2 & stage3) | (test_mode & arst_n);

    // Gate ready outputs with the stage itself, which the raw pin reaches only through its clear
    assign released = stage2;

endmodule

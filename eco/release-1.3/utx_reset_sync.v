// Reset synchronizer

module utx_reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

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

    // Scan needs the reset straight from its pin, so test_mode bypasses the
    // stages. Written as an OR because a low arst_n has already cleared stage2,
    // which keeps the raw pin out of the functional-mode cone.
    assign rst_n = stage2 | (test_mode & arst_n);

endmodule

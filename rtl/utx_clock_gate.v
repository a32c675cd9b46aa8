// Trunk clock gate

module utx_clock_gate (
    input  wire clk,
    input  wire enable,
    output wire gclk
);

    // Instantiate the kit's integrated gate so that synthesis keeps a real
    // clock-gate cell at the trunk head. Its test enable is unused because the
    // controller drives the enable in every mode.
    ICGx2_ASAP7_75t_R u_cell (
        .CLK (clk),
        .ENA (enable),
        .SE  (1'b0),
        .GCLK(gclk)
    );

endmodule

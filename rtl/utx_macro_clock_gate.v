// SRAM clock gate
//
// The kit's integrated clock gate in its SLVT flavour and fifth drive strength, in front of
// one SRAM clock pin; it drives the 25 fF pin in about 45 ps at SS, where the second strength
// took 80 ps. It passes
// exactly the clock edges at which the SRAM samples an asserted enable: the enable is latched
// while the clock is low, so the edge that follows a cycle with the enable high reaches the
// SRAM, and no other edge does. SRAMs are on no scan chain, so the test enable is tied low and
// the gate follows the functional enable in every mode.

module utx_macro_clock_gate (
    input  wire clk,
    input  wire enable,
    output wire gclk
);

    ICGx5_ASAP7_75t_SL u_cell (
        .CLK (clk),
        .ENA (enable),
        .SE  (1'b0),
        .GCLK(gclk)
    );

endmodule

// Metal revision bit
//
// Both tie cells stay in every netlist and layout, side by side, so that a metal revision moves
// the bit by taking its wire from one cell's output to the other's. Synthesis and layout keep the
// cells and the output net as they are (dont_touch), since the read logic would otherwise fold
// the constant and leave no wire to move.

module utx_revision_tie #(
    parameter VALUE = 0
) (
    output wire value
);

    wire high;
    wire low;

    TIEHIx1_ASAP7_75t_R u_high (
        .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
        .L(low)
    );

    assign value = (VALUE != 0) ? high : low;

endmodule

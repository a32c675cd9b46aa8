// Controller clock mux

module utx_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select_test,
    output wire clk
);

    wire select_func;

    // Build the mux from kit cells so that synthesis cannot restructure it.
    // The AND-OR form can glitch while the select changes, which the
    // controller allows only while every gate behind it is closed.
    INVx2_ASAP7_75t_R u_select (
        .A(select_test),
        .Y(select_func)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1(clk_func),
        .A2(select_func),
        .B1(clk_test),
        .B2(select_test),
        .Y (clk)
    );

endmodule

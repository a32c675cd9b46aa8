// Shift-table RAM wrapper

module utx_table_ram (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata
);

    // The macro's clock reaches it only in the cycles that it is enabled
    wire macro_clk;

    utx_macro_clock_gate u_macro_gate (
        .clk    (clk),
        .enable (ce),
        .gclk   (macro_clk)
    );

    fakeram7_256x32 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule

// Staging RAM wrapper

module utx_stage_ram (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]   column,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    // The macro's clock reaches it only in the cycles that it is enabled
    wire macro_clk;

    utx_macro_clock_gate u_macro_gate (
        .clk    (clk),
        .enable (enable),
        .gclk   (macro_clk)
    );

    fakeram7_64x256 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (column),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule

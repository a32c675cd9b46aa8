// Accumulator RAM wrapper

module utx_acc_ram (
    input  wire        clk,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata
);

    // Each port's clock reaches the macro only in the cycles that the port is enabled
    wire read_clk;
    wire write_clk;

    utx_macro_clock_gate u_macro_gate_read (
        .clk    (clk),
        .enable (ren),
        .gclk   (read_clk)
    );

    utx_macro_clock_gate u_macro_gate_write (
        .clk    (clk),
        .enable (wen),
        .gclk   (write_clk)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (write_clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

endmodule

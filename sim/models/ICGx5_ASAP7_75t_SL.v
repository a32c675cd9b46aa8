// ICGx5_ASAP7_75t_SL simulation model

`timescale 1ns/1ps

module ICGx5_ASAP7_75t_SL (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    logic enable_latched;

    always_latch begin
        if (!CLK)
            enable_latched = ENA || SE;
    end

    assign GCLK = CLK && enable_latched;

endmodule

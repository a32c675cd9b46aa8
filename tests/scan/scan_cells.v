// Sequential cell models for the scan flush

// The kit's register and clock-gate models are built from sequential UDP
// tables. With them the Verilator build failed the flush on two or three
// chains whose stitching is intact, on different chains from one build to the
// next, and each run took minutes. These models follow the Liberty functions,
// with nonblocking assignments in the registers, instead.

`timescale 1ns/1ps

`define SCAN_FLOP(name) \
module name (output reg QN, input wire D, input wire SE, input wire SI, input wire CLK); \
    always @(posedge CLK) QN <= !(SE ? SI : D); \
endmodule

`define PLAIN_FLOP(name) \
module name (output reg QN, input wire D, input wire CLK); \
    always @(posedge CLK) QN <= !D; \
endmodule

// RESETN low forces QN high and SETN low forces it low, which wins when both are low
`define CLEAR_FLOP(name) \
module name (output reg QN, input wire D, input wire RESETN, input wire SETN, input wire CLK); \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
        if (!SETN) QN <= 1'b0; \
        else if (!RESETN) QN <= 1'b1; \
        else QN <= !D; \
endmodule

`define CLOCK_GATE(name) \
module name (output wire GCLK, input wire ENA, input wire SE, input wire CLK); \
    logic enable_latched; \
    always_latch if (!CLK) enable_latched = ENA || SE; \
    assign GCLK = CLK && enable_latched; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_SL)

`CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`CLEAR_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)

`undef SCAN_FLOP
`undef PLAIN_FLOP
`undef CLEAR_FLOP
`undef CLOCK_GATE

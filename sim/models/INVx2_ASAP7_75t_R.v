// INVx2_ASAP7_75t_R simulation model

`timescale 1ns/1ps

module INVx2_ASAP7_75t_R (
    output wire Y,
    input  wire A
);

    assign Y = !A;

endmodule

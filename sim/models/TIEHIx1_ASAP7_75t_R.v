// TIEHIx1_ASAP7_75t_R simulation model

`timescale 1ns/1ps

module TIEHIx1_ASAP7_75t_R (
    output wire H
);

    assign H = 1'b1;

endmodule

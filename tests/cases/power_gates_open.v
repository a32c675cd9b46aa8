// Clock gate that never closes, a bad input of the idle power check

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;

    assign GCLK = CLK;
endmodule

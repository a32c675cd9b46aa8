# Broken clocks for the clock audit, made from constraints/clocks.tcl
# Drop the shift clock behind the hclk controller's mux, so that the bus registers see test_clk.
/# Name the shift clock behind the hclk controller/,/set_clock_uncertainty -hold 8 \[get_clocks test_clk_h\]/d
# Drop the hold uncertainty of the lane clock behind its mux.
/set_clock_uncertainty -hold 8 \[get_clocks pma_clk_occ\]/d
# Outside shift, hold lane 1's trunk gate open and tie the clock pin of one bus register.
/set_clock_uncertainty -hold 8 \[get_clocks hclk_occ\]/a\
    set_case_analysis 1 [get_pins {u_occ_pma.g_trunk[1].u_gate.u_cell/ENA}]\
    set_case_analysis 0 [get_pins {u_ahb_regs.hreadyout$_DFFE_PP_/CLK}]

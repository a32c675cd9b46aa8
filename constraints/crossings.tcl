# Crossings and asynchronous inputs

# Bound the raw resets to two core cycles
# Each reset is asserted asynchronously and released through a synchronizer, and in test
# mode the synchronizers are bypassed, so the raw reset reaches the registers themselves.
set_max_delay 1706.666 -ignore_clock_latency -from [get_ports {core_rst_n pma_rst_n hresetn}]
# Leave out the hold check of the raw resets, as for every asynchronous input
set_false_path -hold -from [get_ports {core_rst_n pma_rst_n hresetn}]

if {$sdc_mode ne "shift"} {
    # The FIFO pointers are Gray coded, so their bits must arrive within one write cycle.
    # The words, toggles and held fields that they qualify stay still for longer than that.

    # Bound the FIFO write side and the core reset's view to the read side to one core cycle
    set_max_delay 853.333 -ignore_clock_latency -from [get_clocks core_clk_occ] -to [get_clocks pma_clk_occ]
    # Leave out the hold check of that crossing
    set_false_path -hold -from [get_clocks core_clk_occ] -to [get_clocks pma_clk_occ]
    # Bound the read pointers, underrun toggles and the pma reset's view into the core to one core cycle
    set_max_delay 853.333 -ignore_clock_latency -from [get_clocks pma_clk_occ] -to [get_clocks core_clk_occ]
    # Leave out the hold check of that crossing
    set_false_path -hold -from [get_clocks pma_clk_occ] -to [get_clocks core_clk_occ]

    # Bound the control fields and table requests into the core to one core cycle
    set_max_delay 853.333 -ignore_clock_latency -from [get_clocks hclk_occ] -to [get_clocks core_clk_occ]
    # Leave out the hold check of that crossing
    set_false_path -hold -from [get_clocks hclk_occ] -to [get_clocks core_clk_occ]
    # Bound the acknowledges and read words into the register file to one core cycle
    set_max_delay 853.333 -ignore_clock_latency -from [get_clocks core_clk_occ] -to [get_clocks hclk_occ]
    # Leave out the hold check of that crossing
    set_false_path -hold -from [get_clocks core_clk_occ] -to [get_clocks hclk_occ]
    # Bound the pma reset's view in the register file to one pma_clk cycle. It clears the
    # view's own reset synchronizer, which releases it, so only its arrival needs a bound.
    set_max_delay 1241.212 -ignore_clock_latency -from [get_clocks pma_clk_occ] -to [get_clocks hclk_occ]
    # Leave out the hold check of that crossing
    set_false_path -hold -from [get_clocks pma_clk_occ] -to [get_clocks hclk_occ]

    # Bound scan_in, which carries no data outside shift, to one shift cycle
    set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # Leave out its hold check
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # Bound scan_out, which carries no data outside shift, to one shift cycle
    set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # Leave out its hold check
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

if {$sdc_mode eq "capture"} {
    # The controller gives the first capture pulse eight functional cycles after the
    # synchronized scan_en falls, and the enable tree must settle at every scan pin before it.

    # Bound scan_en to eight core cycles in the core domain
    set_max_delay 6826.664 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {core_clk core_clk_occ}]
    # Bound scan_en to eight pma_clk cycles in the lane domain
    set_max_delay 9929.696 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {pma_clk pma_clk_occ}]
    # Bound scan_en to eight hclk cycles in the AHB domain
    set_max_delay 32000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {hclk hclk_occ}]
    # Leave out the hold check of scan_en, which is asynchronous here
    set_false_path -hold -from [get_ports scan_en]
}

if {$sdc_mode eq "shift"} {
    # The controller opens its gates for shift only after its mux has selected test_clk, and
    # the tester holds test_clk low for 16 functional cycles after each edge of scan_en.

    # Bound the core gate enables to one core cycle
    set_max_delay 853.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks test_clk_core]
    # Leave out their hold check
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks test_clk_core]
    # Bound the lane gate enables to one pma_clk cycle
    set_max_delay 1241.212 -ignore_clock_latency -from [get_clocks pma_clk] -to [get_clocks test_clk_pma]
    # Leave out their hold check
    set_false_path -hold -from [get_clocks pma_clk] -to [get_clocks test_clk_pma]
    # Bound the AHB gate enable to one hclk cycle
    set_max_delay 4000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks test_clk_h]
    # Leave out its hold check
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks test_clk_h]
}

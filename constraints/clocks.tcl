# Clocks

# Core clock
create_clock -name core_clk -period 853.333 [get_ports core_clk]
set_clock_uncertainty -setup 25.6 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Lane clock
create_clock -name pma_clk -period 1241.212 [get_ports pma_clk]
set_clock_uncertainty -setup 37.236 [get_clocks pma_clk]
set_clock_uncertainty -hold 8 [get_clocks pma_clk]

# AHB clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# The functional clocks run in every mode, because each clock controller's state machine
# and scan_en synchronizer sit ahead of its mux on the free functional clock. Every other
# register is clocked behind a mux, whose output carries a clock of its own.

if {$sdc_mode ne "shift"} {
    # Name the core clock behind its controller's mux
    create_generated_clock -name core_clk_occ -source [get_ports core_clk] -divide_by 1 \
        [get_pins *u_occ_core*mux*u_cell/Y]
    set_clock_uncertainty -setup 25.6 [get_clocks core_clk_occ]
    set_clock_uncertainty -hold 8 [get_clocks core_clk_occ]

    # Name the lane clock behind its controller's mux
    create_generated_clock -name pma_clk_occ -source [get_ports pma_clk] -divide_by 1 \
        [get_pins *u_occ_pma*mux*u_cell/Y]
    set_clock_uncertainty -setup 37.236 [get_clocks pma_clk_occ]
    set_clock_uncertainty -hold 8 [get_clocks pma_clk_occ]

    # Name the AHB clock behind its controller's mux
    create_generated_clock -name hclk_occ -source [get_ports hclk] -divide_by 1 \
        [get_pins *u_occ_h*mux*u_cell/Y]
    set_clock_uncertainty -setup 120 [get_clocks hclk_occ]
    set_clock_uncertainty -hold 8 [get_clocks hclk_occ]
} else {
    # Scan shift clock
    create_clock -name test_clk -period 10000 [get_ports test_clk]
    set_clock_uncertainty -setup 300 [get_clocks test_clk]
    set_clock_uncertainty -hold 8 [get_clocks test_clk]

    # Name the shift clock behind the core controller's mux
    create_generated_clock -name test_clk_core -source [get_ports test_clk] -divide_by 1 \
        [get_pins *u_occ_core*mux*u_cell/Y]
    set_clock_uncertainty -setup 300 [get_clocks test_clk_core]
    set_clock_uncertainty -hold 8 [get_clocks test_clk_core]

    # Name the shift clock behind the pma controller's mux
    create_generated_clock -name test_clk_pma -source [get_ports test_clk] -divide_by 1 \
        [get_pins *u_occ_pma*mux*u_cell/Y]
    set_clock_uncertainty -setup 300 [get_clocks test_clk_pma]
    set_clock_uncertainty -hold 8 [get_clocks test_clk_pma]

    # Name the shift clock behind the hclk controller's mux
    create_generated_clock -name test_clk_h -source [get_ports test_clk] -divide_by 1 \
        [get_pins *u_occ_h*mux*u_cell/Y]
    set_clock_uncertainty -setup 300 [get_clocks test_clk_h]
    set_clock_uncertainty -hold 8 [get_clocks test_clk_h]
}

# Test mode and scan enable

set select_test [expr {$sdc_mode eq "shift" ? 1 : 0}]

# Hold test_mode, which is static in every mode
set_case_analysis [expr {$sdc_mode eq "func" ? 0 : 1}] [get_ports test_mode]

if {$sdc_mode eq "func"} {
    # Hold scan_en low in func
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Hold scan_en high in shift, and leave it free in capture, where crossings.tcl bounds it
    set_case_analysis 1 [get_ports scan_en]
}

# Each controller changes its mux select only while every trunk gate of its domain is closed,
# so the mux passes test_clk alone in shift and the functional clock alone otherwise.

# Hold the core controller's select
set_case_analysis $select_test [get_pins {*u_occ_core*mux*u_select/A *u_occ_core*mux*u_cell/B2}]
# Hold the pma controller's select
set_case_analysis $select_test [get_pins {*u_occ_pma*mux*u_select/A *u_occ_pma*mux*u_cell/B2}]
# Hold the hclk controller's select
set_case_analysis $select_test [get_pins {*u_occ_h*mux*u_select/A *u_occ_h*mux*u_cell/B2}]

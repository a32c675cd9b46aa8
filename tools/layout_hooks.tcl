# Router hooks of the layout flow
# The flow's scripts keep to OpenROAD's commands. What they need of the router's own commands
# and options is given here, under the names that they call.

# Bound the skew in the tree builder, which otherwise spends it on timing
set tree_options [list -max_skew $clock_max_skew]

# Repair setup and hold on extracted wires, routing and extracting again after each round
proc repair_on_routes {} {
    repair_routed_timing -hold_margin $::hold_margin -setup_margin $::routed_setup_margin \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules]
}

# Count opens, dead ends and rings in the metal
proc wiring_faults {} {
    return [check_wiring]
}

# Repair hold after a functional patch only where it misses the margin
# Once any end misses hold, the router also pads the ends that meet it narrowly, which after a
# patch touched hundreds of nets of the unchanged layout.
set eco_hold_options {-hold_missed_only}

# Repair a patched layout on extracted wires, routing and extracting again after each round
proc repair_patch_on_routes {} {
    repair_routed_timing -hold_margin $::hold_margin -setup_margin $::routed_setup_margin \
        -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] -hold_args $::eco_hold_options
}

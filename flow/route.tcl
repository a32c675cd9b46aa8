# Routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] read_scenes.tcl]
set_dont_use $repair_dont_use
set_extraction_rules_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $::env(RESULT)]

proc report_scenes {step} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts "timing: $step $scene setup [format %.1f [sta::worst_slack -max -scene $scene]] ps,\
              hold [format %.1f [sta::worst_slack -min -scene $scene]] ps"
    }
    report_entry_bounds $step -scenes func_slow
}

# Route globally, then repair on the global routes
global_route -congestion_report_file [file dirname $::env(RESULT)]/congestion.rpt
estimate_parasitics -global_routing
report_scenes global_route
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file [file dirname $::env(RESULT)]/congestion.rpt
estimate_parasitics -global_routing
report_scenes global_route_repaired
write_db $::env(RESULT).global.odb

# Route in detail, then repair on extracted wires
detailed_route -output_drc [file dirname $::env(RESULT)]/route_drc.rpt -verbose 1
repair_on_routes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes detailed_route
write_db $::env(RESULT).routed.odb

# Fill the rows, decoupling cells first
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "checks: wiring faults [wiring_faults]"
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v

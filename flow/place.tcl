# Placement

source [file join [file dirname [info script]] read_design.tcl]

read_db $::env(FLOORPLAN).odb
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# Estimate clock wires on M5, which the clock tree will use, in place of the platform's mean
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

file mkdir [file dirname $::env(RESULT)]

# Place once, to stitch the chains by location
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the ports, scan_out now among them
buffer_ports -inputs -outputs

# Buffer scan_en, which the port buffering leaves out because case analysis holds it in func;
# repair then builds its tree to every scan flip-flop from this buffer
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_port
set_dont_touch [get_nets scan_en]

# Keep repair off test_clk, which is a clock only in shift; the clock tree stage builds its line
set_dont_touch [get_nets test_clk]

# Place again with the chains and timing
global_placement -incremental -timing_driven -density $place_density
write_db $::env(RESULT).global.odb

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v

# Final database, netlist, parasitics and delays

set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
file mkdir [file dirname $::env(RESULT)]

write_db $::env(RESULT).odb
write_def $::env(RESULT).def

# Write the netlist without fill, decoupling and tap cells, which have no function
set physical_only {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[string match DECAP* $master] || [string match FILLER* $master] || [string match TAPCELL* $master]} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $::env(RESULT).v

# Extract at the slow corner and write the delays for netlist simulation
# The delays are written before the constraints are read, because case analysis would leave
# out the arcs of the controllers' muxes that test mode uses.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULT).spef
write_sdf -divider . $::env(RESULT)_slow.sdf

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULT).spef
report_worst_slack -max
report_worst_slack -min

# Hand-off views of one corner

source [file join [file dirname [info script]] config.tcl]

set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views

# Read the Liberty of this corner alone
# With both corners loaded the fast model takes the slow clock-to-output, so each corner
# gets a session of its own.
switch -- $corner {
    slow { set corner_libs $slow_libs }
    fast { set corner_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
    default { error "views: CORNER is slow or fast, not '$corner'" }
}
foreach lib [concat $corner_libs $macro_libs] {
    if {![file exists $lib]} {
        error "views: no library $lib"
    }
    read_liberty $lib
}
read_db $::env(DATABASE)

# Read the constraints without their input drivers
# write_timing_model counts a port's driving cell into every arc from that port, the clock
# ports included, and the top adds its own driver again. No command takes a driving cell off
# once it is set, and set_drive or set_input_transition cannot override it, so the lines are
# skipped while the SDC is read. The model's tables are indexed by input slew.
set dropped_drivers 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    incr ::dropped_drivers
}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "views: skipped $dropped_drivers set_driving_cell commands of the SDC"
set_propagated_clock [all_clocks]

# Read the parasitics that sign-off timed at this corner
set design [[ord::get_db_block] getName]
if {![file exists $::env(SPEF)]} {
    error "views: no parasitics $::env(SPEF)"
}
read_spef $::env(SPEF)
puts "views: $corner corner, parasitics from [file tail $::env(SPEF)]"
report_parasitic_annotation

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the abstract and the netlist once, in the slow session
# The netlist leaves out fill, decoupling and tap cells, as the flow's final netlist does.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: wrote $views/$design.lef"
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $views/$design.v
    puts "views: wrote $views/$design.v"
}

# Libraries of both corners, the database and the three modes

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] entry_bounds.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Read the slow libraries first, so that pins and functions come from them
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]
foreach lib [concat $slow_libs $fast_libs $macro_libs] {
    read_liberty $lib
}

read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Behind a built tree, estimate the wires first, so that port budgets find the registers' mean
# clock arrival
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
}

# Time every mode at both corners, the way sign-off does
foreach mode $timing_modes {
    read_sdc -mode $mode [file join $constraints_dir utx_$mode.sdc]
}
foreach mode $timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
}
# Behind a built tree, read the constraints again with the scenes in place, so that port
# budgets count from each corner's mean arrival
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $timing_modes {
        read_sdc -mode $mode [file join $constraints_dir utx_$mode.sdc]
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# Bound the ready outputs' entry path in func, for repair
set_mode func
set_entry_bounds

# Ready outputs' entry bounds

proc entry_stage {} {
    set stage [get_cells -quiet -filter "ref_name =~ DFF*" u_core_rst_sync.stage2*]
    if {[llength $stage] != 1} {
        error "entry bounds: [llength $stage] second stages of the core reset synchronizer"
    }
    return [get_full_name $stage]
}

# Bound the entry path in the current mode, which must be func
proc set_entry_bounds {} {
    set stage [entry_stage]
    set_max_delay $::entry_pin_bound -ignore_clock_latency -from [get_ports $::reset_sync_pin] -to [get_pins $stage/RESETN]
    set_max_delay [expr {$::entry_port_bound + $::entry_output_delay}] -ignore_clock_latency \
        -from [get_cells $stage] -to [get_ports $::reset_sync_ports]
}

# Print the slack of each bound, and of the second stage's worst path into a register
proc report_entry_bounds {step args} {
    set stage [entry_stage]
    set checks [list "$::reset_sync_pin to the second stage's clear" \
                    [list -from [get_ports $::reset_sync_pin] -to [get_pins $stage/RESETN]]]
    foreach port $::reset_sync_ports {
        lappend checks "second stage to $port" [list -from [get_cells $stage] -to [get_ports $port]]
    }
    lappend checks "second stage to the reset tree's registers" [list -from [get_cells $stage] -to [all_registers -data_pins]]
    foreach {name selection} $checks {
        set paths [find_timing_paths {*}$selection -path_delay max {*}$args]
        if {[llength $paths] == 0} {
            error "entry bounds: $step: no path $name"
        }
        set path [lindex $paths 0]
        puts [format "bounds: %s %s: arrival %.1f ps, slack %.1f ps" $step $name \
                  [get_property $path arrival] [get_property $path slack]]
    }
}

# Ready outputs' entry latency

set ::clock_tree_built 1
source [file join [file dirname [info script]] read_design.tcl]
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc [file join $constraints_dir utx_func.sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "parasitics from [file tail $::env(SPEF)]"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}
set bound $::env(ENTRY_BOUND_PS)
set faults {}
puts "entry check: [file tail $::env(DATABASE)], $wires, slow corner, func, bound $bound ps"

# Walk back from a pin through buffers and inverters to the first other cell
proc driver_through_buffers {pin} {
    set chain {}
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return [list "" $chain]
        }
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            return [list "" $chain]
        }
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] || [llength $inputs] != 1} {
            return [list $driver $chain]
        }
        lappend chain [get_full_name $cell]
        set pin [lindex $inputs 0]
    }
}

# Find each port's gate: the first cell behind the port and its buffers that the second stage's
# output reaches through buffers and inverters alone
set stage [get_cells -quiet -filter "ref_name =~ DFF*" u_core_rst_sync.stage2*]
if {[llength $stage] != 1} {
    error "entry check: [llength $stage] second stages of the core reset synchronizer"
}
set stage [get_full_name $stage]
set gates {}
foreach port $reset_sync_ports {
    lassign [driver_through_buffers [get_ports $port]] gate_output port_buffers
    if {$gate_output eq ""} {
        lappend faults "no path: $port has no driver"
        continue
    }
    set gate [get_full_name [get_cells -of_objects $gate_output]]
    set from_stage 0
    foreach input [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
        lassign [driver_through_buffers $input] source branch
        if {$source ne "" && [get_full_name [get_cells -of_objects $source]] eq $stage} {
            set from_stage 1
        }
    }
    if {!$from_stage} {
        lappend faults "no path: the second stage does not reach $port's first gate $gate through buffers and inverters"
        continue
    }
    dict set gates $port [list $gate [get_full_name $gate_output] $port_buffers]
    puts "entry check: $port gate $gate ([get_property [get_cells $gate] ref_name]), port buffers [join $port_buffers {, }]"
}

# Time the path through the clear arc from a reset pin arriving at 0
# Sign-off traces no clear arcs, so this session alone turns them on.
set sta_preset_clear_arcs_enabled 1
set_input_delay 0 [get_ports $reset_sync_pin]
set report [open $::env(REPORT) w]
puts $report "# Written by flow/entry_check.tcl from [file tail $::env(DATABASE)], $wires"
puts $report "port\tgate\tpin_to_stage_ps\tclear_arc_ps\tbranch_ps\tgate_ps\tport_buffer_ps\tlatency_ps\tbound_ps"
dict for {port found} $gates {
    lassign $found gate gate_output port_buffers
    set paths [find_timing_paths -from [get_ports $reset_sync_pin] -through [get_pins $stage/QN] \
                   -through [get_pins $gate_output] -to [get_ports $port] -path_delay max -unconstrained]
    if {[llength $paths] == 0} {
        lappend faults "no path from $reset_sync_pin through the second stage's clear and $gate to $port"
        continue
    }
    set path [lindex $paths 0]
    set latency [get_property $path arrival]

    # Break the latency down at the clear pin, QN, the gate's pins and the port
    set at {}
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        dict set at $pin [get_property $point arrival]
    }
    set gate_input ""
    foreach pin [dict keys $at] {
        if {[string match "$gate/*" $pin] && $pin ne $gate_output} {
            set gate_input $pin
        }
    }
    set missing [lmap pin [list $stage/RESETN $stage/QN $gate_input $gate_output] {
        expr {[dict exists $at $pin] ? [continue] : $pin}
    }]
    if {[llength $missing]} {
        lappend faults "entry path to $port does not run through [join $missing {, }]"
        continue
    }
    set parts [list [dict get $at $stage/RESETN] \
                   [expr {[dict get $at $stage/QN] - [dict get $at $stage/RESETN]}] \
                   [expr {[dict get $at $gate_input] - [dict get $at $stage/QN]}] \
                   [expr {[dict get $at $gate_output] - [dict get $at $gate_input]}] \
                   [expr {$latency - [dict get $at $gate_output]}]]
    puts $report [join [concat $port $gate [lmap part [concat $parts $latency] { format %.1f $part }] $bound] \t]
    puts [format "entry check: %s %.1f ps (pin to stage %.1f, clear arc %.1f, branch %.1f, gate %.1f, port buffer %.1f), at most %s ps" \
              $port $latency {*}$parts $bound]
    report_checks -from [get_ports $reset_sync_pin] -through [get_pins $stage/QN] -through [get_pins $gate_output] \
        -to [get_ports $port] -path_delay max -unconstrained -format full -fields {slew cap fanout} -digits 1
    if {$latency > $bound} {
        lappend faults [format "entry latency to %s %.1f ps, over %s ps" $port $latency $bound]
    }
}
close $report

# Print every fault last, so that the log's tail holds them
foreach fault $faults {
    puts "ENTRY CHECK FAIL: $fault"
}
if {[llength $faults] || [dict size $gates] != [llength $reset_sync_ports]} {
    puts "ENTRY CHECK FAIL: [llength $faults] faults"
    exit 1
}
puts "entry check: PASS, both ready outputs within $bound ps of the fall of $reset_sync_pin"

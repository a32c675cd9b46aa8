# Timing of the ready-output ECO's paths, and the ready outputs' entry latency

set ::clock_tree_built 1
source [file join [file dirname [info script]] read_scenes.tcl]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "# Written by flow/eco_timing.tcl from [file tail $::env(DATABASE)] with [file tail $::env(SPEF)]"
puts $report "scene\tport\tcheck\tstartpoint\tslack_ps"

# Read the gates from the ECO's list of used spares
set gates {}
set used [open $::env(SPARES_USED)]
foreach line [split [read $used] "\n"] {
    if {$line eq "" || [string match #* $line] || [string match instance\t* $line]} {
        continue
    }
    lassign [split $line \t] instance cell function connections
    if {[regexp {^(\w+_ready) gate:} $function -> port]} {
        dict set gates $port $instance
    }
}
close $used
if {[dict size $gates] != 2} {
    error "eco timing: [dict size $gates] gates in $::env(SPARES_USED), not 2"
}

set stage [lindex [get_cells u_core_rst_sync.stage2*] 0]
set faults {}

# Check each new path, from its register and from the second stage, in every scene
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    dict for {port gate} $gates {
        set register [lindex [get_cells [expr {$port eq "mac_ready" ? "u_ingress.u_splitter.mac_ready*" : "u_ingress.u_sched.grant_ready*"}]] 0]
        foreach start [list $register $stage] {
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths -from $start -through [get_pins $gate/Y] -to [get_ports $port] \
                    -path_delay $delay -scenes $scene]
                # Setup from the second stage is left out by the constraints; show that it is
                if {$start eq $stage && $check eq "setup" && ![string match shift* $scene]} {
                    if {[llength $paths]} {
                        lappend faults "$scene $port setup from [get_full_name $start] is timed, not left out"
                    } else {
                        puts $report "$scene\t$port\t$check\t[get_full_name $start]\tleft_out"
                        puts "eco timing: $scene $port setup from [get_full_name $start]: left out by the constraints"
                    }
                    continue
                }
                if {[llength $paths] == 0} {
                    lappend faults "$scene $port $check from [get_full_name $start]: no path"
                    continue
                }
                set slack [get_property [lindex $paths 0] slack]
                puts $report "$scene\t$port\t$check\t[get_full_name $start]\t[format %.1f $slack]"
                puts "eco timing: $scene $port $check from [get_full_name $start]: slack [format %.1f $slack] ps"
                if {$slack < 0} {
                    lappend faults "$scene $port $check from [get_full_name $start] misses by [format %.1f [expr {-$slack}]] ps"
                }
            }
        }
    }
}

# Measure the entry latency through the second stage's clear, at the slow corner with the derate
# Sign-off does not trace clear arcs, so this session turns them on, and gives the reset pin an
# arrival of 0 so that the port's arrival is the latency.
set sta_preset_clear_arcs_enabled 1
set_mode func
set_input_delay 0 [get_ports core_rst_n]
set bound $::env(ENTRY_BOUND_PS)
foreach port [dict keys $gates] {
    set paths [find_timing_paths -from [get_ports core_rst_n] -through [get_pins [get_full_name $stage]/QN] \
        -to [get_ports $port] -path_delay max -unconstrained -scenes func_slow]
    if {[llength $paths] == 0} {
        lappend faults "no path from core_rst_n through the second stage's clear to $port"
        continue
    }
    set latency [get_property [lindex $paths 0] arrival]
    puts $report "func_slow\t$port\tentry_latency\tcore_rst_n\t[format %.1f $latency]"
    puts "eco timing: entry latency from core_rst_n to $port [format %.1f $latency] ps (at most $bound ps)"
    report_checks -from [get_ports core_rst_n] -through [get_pins [get_full_name $stage]/QN] -to [get_ports $port] \
        -path_delay max -unconstrained -scenes func_slow -format full -fields {slew cap fanout} -digits 1
    if {$latency > $bound} {
        lappend faults "entry latency to $port [format %.1f $latency] ps, over $bound ps"
    }
}
close $report

# Print every fault last, so that the log's tail holds them
foreach fault $faults {
    puts "ECO TIMING FAIL: $fault"
}
if {[llength $faults]} {
    error "eco timing: [llength $faults] faults"
}
puts "eco timing: every new path meets, entry latency within $bound ps"

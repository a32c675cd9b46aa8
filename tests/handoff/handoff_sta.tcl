# Hand-off timing of one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set failed 0
foreach file [concat $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {![file exists $file]} {
        puts "HANDOFF STA FAIL: $mode $corner has no file $file"
        exit 1
    }
}

# Read the views alone
suppress_msg 1212
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# Read the constraints, and go on past an error so that its effect on the slack shows too
if {[catch {read_sdc $::env(SDC)} message]} {
    puts "HANDOFF STA FAIL: $mode $corner: read_sdc stopped: $message"
    set failed 1
}
puts "handoff: $mode $corner read [file tail $::env(SDC)] and [file tail $::env(SPEF)]"

# Time as sign-off does, on chip variation with recovery, removal and clock gating checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Count the nets with loads that the SPEF left out
# Unread inputs and unused outputs of adders have no wire, and are no fault.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    puts "HANDOFF STA FAIL: $mode $corner: cannot read report_parasitic_annotation"
    exit 1
}
set loaded 0
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        puts "handoff: no parasitics on [get_full_name $net], which has [llength $loads] loads"
        incr loaded
    }
}
puts "handoff: $count drivers without parasitics, of which $loaded drive loads"
puts "handoff: $loaded loaded nets without parasitics"

# Report the worst slack in ns
set_cmd_units -time ns
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
exit $failed

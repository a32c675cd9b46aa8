# Timing of a placed design in one mode

source [file join [file dirname [info script]] read_design.tcl]

read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# In func, add the bounds that repair used, and show their slack
if {[string match *_func.sdc $::env(SDC_FILE)]} {
    set_entry_bounds
    report_entry_bounds placed
}
set report $::env(REPORT)
file mkdir [file dirname $report]

# Worst and total slack by clock
set summary [open $report.clocks.tsv w]
puts $summary "clock\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\thold_wns_ps"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set setup [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1]
    set hold [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 1]
    set wns ""
    set tns 0.0
    set failing 0
    foreach path $setup {
        set slack [get_property $path slack]
        if {$wns eq "" || $slack < $wns} {
            set wns $slack
        }
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    set hold_wns [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : ""}]
    puts $summary "$clock\t$wns\t[format %.1f $tns]\t$failing\t$hold_wns"
    puts "timing: $clock setup WNS $wns ps, TNS [format %.1f $tns] ps, $failing failing; hold WNS $hold_wns ps"
}
close $summary

# Worst setup paths, one for each endpoint
set worst [open $report.paths.tsv w]
puts $worst "slack_ps\tstartpoint\tendpoint\tlaunch\tcapture"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
    puts $worst "[get_property $path slack]\t$start\t$end\t$launch\t$capture"
}
close $worst

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $report.paths.txt
check_setup -verbose > $report.check_setup.txt
report_design_area

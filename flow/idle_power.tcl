# Idle power against full load

source [file join [file dirname [info script]] config.tcl]

proc cannot_run {reason} {
    puts "idle power: cannot run: $reason"
    exit 2
}

# Check the inputs
foreach name {DATABASE SDC_FUNC SCOPE LIMIT_PCT REPORT IDLE_VCD IDLE_WINDOW WORKLOAD_VCD WORKLOAD_WINDOW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set limit $::env(LIMIT_PCT)
set report $::env(REPORT)
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
foreach file [concat $::env(DATABASE) $::env(SDC_FUNC) $::env(IDLE_VCD) $::env(WORKLOAD_VCD) $spef \
                  $slow_libs $typical_libs $macro_libs] {
    if {![file readable $file]} {
        cannot_run "no file $file"
    }
}
if {![string is double -strict $limit] || $limit <= 0} {
    cannot_run "limit '$limit' is no percentage"
}
foreach run {idle workload} {
    set window $::env([string toupper $run]_WINDOW)
    if {[llength $window] != 2 || ![string is double -strict [lindex $window 0]]
        || ![string is double -strict [lindex $window 1]] || [lindex $window 1] <= [lindex $window 0]} {
        cannot_run "$run window '$window' is no interval in ns"
    }
}
file mkdir $report

# Time step, first and last time of a dump
proc dump_span {file} {
    set channel [open $file]
    set header ""
    set step ""
    set first ""
    while {[gets $channel line] >= 0} {
        if {$step eq ""} {
            append header " $line"
            if {[regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> number unit]} {
                set scale [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
                set step [expr {$number * $scale}]
            }
        }
        if {[regexp {^#(\d+)} $line -> first]} {
            break
        }
    }
    seek $channel [expr {max(0, [file size $file] - 65536)}]
    set tail [read $channel]
    close $channel
    set last [lindex [regexp -all -inline -line {^#(\d+)} $tail] end]
    if {$step eq "" || $first eq "" || $last eq ""} {
        cannot_run "$file has no timescale or no time steps"
    }
    return [list $step $first $last]
}

# Power in mW of one group of a JSON power report
proc group_power {text group key} {
    if {![regexp [format {"%s":\s*\{([^\}]*)\}} $group] $text -> body]
        || ![regexp [format {"%s":\s*([-+0-9.eE]+)} $key] $body -> value]} {
        cannot_run "the power report has no $key power of $group"
    }
    return [expr {1e3 * $value}]
}

# Read both corners, the slow libraries first, so that pins and functions come from them
foreach lib [concat $slow_libs $typical_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc -mode func $::env(SDC_FUNC)
set corners {slow "SS, 100 C" typical "TT, 25 C"}

# Take the extracted parasitics, or estimate them from placement where there are none yet
# The placed netlist has no clock trees, so its clocks stay ideal.
if {$spef ne ""} {
    read_spef -name extracted $spef
    define_scene slow -mode func -liberty [concat $slow_libs $macro_libs] -spef extracted
    define_scene typical -mode func -liberty [concat $typical_libs $macro_libs] -spef extracted
    set_propagated_clock [all_clocks]
    set parasitics "extracted, $spef"

    # Refuse a SPEF that misses many of the database's nets
    # Ports and tie cells drive about 2% of the nets, and have no wires to extract.
    report_parasitic_annotation > $report/parasitics.txt
    set channel [open $report/parasitics.txt]
    set found [regexp {Found (\d+) unannotated drivers} [read $channel] -> missing]
    close $channel
    set nets [llength [get_nets *]]
    if {!$found || $nets == 0} {
        cannot_run "no parasitic annotation report"
    }
    if {$missing > 0.05 * $nets} {
        cannot_run "$missing of $nets nets have no parasitics in $spef"
    }
    puts "idle power: $missing of $nets nets without parasitics"
} else {
    define_scene slow -mode func -liberty [concat $slow_libs $macro_libs]
    define_scene typical -mode func -liberty [concat $typical_libs $macro_libs]
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, ideal clocks"
}
puts "idle power: database $::env(DATABASE), parasitics $parasitics"

# Annotate each run's window and report its standard-cell power at both corners
set table [open $report/idle_power.tsv w]
puts $table "run\tcorner\tstandard_cell_mw\tsequential_mw\tcombinational_mw\tclock_mw\tleakage_mw\tmacro_mw\tpins_annotated_pct"
set annotated_pins {}
foreach run {workload idle} {
    set vcd $::env([string toupper $run]_VCD)
    lassign $::env([string toupper $run]_WINDOW) from_ns to_ns
    lassign [dump_span $vcd] step first last
    set begin [expr {round($from_ns * 1e-9 / $step)}]
    set end [expr {round($to_ns * 1e-9 / $step)}]
    if {$begin < $first || $end > $last} {
        cannot_run [format "%s window %.1f to %.1f ns lies outside its dump, %.1f to %.1f ns" \
                        $run $from_ns $to_ns [expr {$first * $step * 1e9}] [expr {$last * $step * 1e9}]]
    }
    if {[catch {read_vcd -scope $::env(SCOPE) -nets -begin_time $begin -end_time $end $vcd} message]} {
        cannot_run "read_vcd of $vcd: $message"
    }

    # Count the pins annotated from the dump
    report_activity_annotation > $report/$run.annotation.txt
    set channel [open $report/$run.annotation.txt]
    set counts {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
            dict set counts $source $count
        }
    }
    close $channel
    set pins [tcl::mathop::+ {*}[dict values $counts]]
    if {![dict exists $counts vcd] || $pins == 0} {
        cannot_run "no pin of the $run run annotated from $vcd"
    }
    set from_dump [dict get $counts vcd]
    set coverage [expr {100.0 * $from_dump / $pins}]
    puts [format "idle power: %s window %.1f to %.1f ns, activity of %d of %d pins (%.1f%%)" \
              $run $from_ns $to_ns $from_dump $pins $coverage]
    if {$coverage < 90.0} {
        cannot_run "the $run dump gives the activity of only [format %.1f $coverage]% of the pins"
    }
    # A pin that the second dump misses would keep the first one's activity
    lappend annotated_pins $from_dump
    if {[llength [lsort -unique $annotated_pins]] > 1} {
        cannot_run "the dumps annotate different pins ([join $annotated_pins { and }])"
    }

    foreach {scene label} $corners {
        report_power -scene $scene -format json -digits 6 > $report/$run.$scene.json
        set channel [open $report/$run.$scene.json]
        set text [read $channel]
        close $channel
        foreach group {Total Macro Sequential Combinational Clock} {
            dict set mw $group [group_power $text $group total]
        }
        set leakage [expr {[group_power $text Total leakage] - [group_power $text Macro leakage]}]
        set cells [expr {[dict get $mw Total] - [dict get $mw Macro]}]
        if {$cells <= 0.0} {
            cannot_run "standard-cell power of the $run run at $scene is zero"
        }
        dict set power $run $scene $cells
        puts [format "idle power: %s, %s (%s): %.4f mW of standard cells (sequential %.4f, combinational %.4f, clock %.4f, leakage %.4f), macros %.4f mW" \
                  $run $scene $label $cells [dict get $mw Sequential] [dict get $mw Combinational] \
                  [dict get $mw Clock] $leakage [dict get $mw Macro]]
        puts $table [format "%s\t%s\t%.5f\t%.5f\t%.5f\t%.5f\t%.5f\t%.5f\t%.2f" $run $scene $cells \
                         [dict get $mw Sequential] [dict get $mw Combinational] [dict get $mw Clock] \
                         $leakage [dict get $mw Macro] $coverage]
    }
}
close $table

# Judge the ratio at each corner
set verdict PASS
set worst 0.0
foreach {scene label} $corners {
    set ratio [expr {100.0 * [dict get $power idle $scene] / [dict get $power workload $scene]}]
    set worst [expr {max($worst, $ratio)}]
    puts [format "idle power: ratio at %s (%s): idle %.4f mW / workload %.4f mW = %.2f%% (limit %s%%)" \
              $scene $label [dict get $power idle $scene] [dict get $power workload $scene] $ratio $limit]
    if {$ratio > $limit} {
        set verdict FAIL
    }
}
set caveat [expr {$spef eq "" ? ", parasitics estimated from placement" : ""}]
puts [format "IDLE POWER %s: idle standard-cell power is at most %.2f%% of full load, limit %s%%%s" \
          $verdict $worst $limit $caveat]
exit [expr {$verdict eq "PASS" ? 0 : 1}]

# Power breakdown by group, for one activity run
#
# Reads the final layout with its extracted parasitics and the activity of one gate-level run in
# its window, and writes the power of every group at the slow and typical corners: each SRAM
# (its clock pins, its other pins, its leakage), the clock network of each trunk, registers,
# combinational logic and leakage by threshold flavour. The clock pins' share of an SRAM is the
# SRAM's power less its power with those pins held still; the script measures that last, since
# it overrides the run's activity on those pins.

source [file join [file dirname [info script]] config.tcl]

proc cannot_run {reason} {
    puts "power breakdown: cannot run: $reason"
    exit 2
}

foreach name {DATABASE SPEF SDC_FUNC SCOPE RUN VCD WINDOW REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
}
set run $::env(RUN)
set report $::env(REPORT)
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
foreach file [concat $::env(DATABASE) $::env(SPEF) $::env(SDC_FUNC) $::env(VCD) $slow_libs $typical_libs $macro_libs] {
    if {![file readable $file]} {
        cannot_run "no file $file"
    }
}
set window $::env(WINDOW)
if {$window ne "dump" && ([llength $window] != 2 || ![string is double -strict [lindex $window 0]]
    || ![string is double -strict [lindex $window 1]] || [lindex $window 1] <= [lindex $window 0])} {
    cannot_run "window '$window' is no interval in ns"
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

foreach lib [concat $slow_libs $typical_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc -mode func $::env(SDC_FUNC)
read_spef -name extracted $::env(SPEF)
set corners {slow "SS, 100 C" typical "TT, 25 C"}
define_scene slow -mode func -liberty [concat $slow_libs $macro_libs] -spef extracted
define_scene typical -mode func -liberty [concat $typical_libs $macro_libs] -spef extracted
set_propagated_clock [all_clocks]

# Annotate the window, from the whole dump where the window is "dump"
lassign [dump_span $::env(VCD)] step first last
if {$window eq "dump"} {
    set window [list [expr {$first * $step * 1e9}] [expr {$last * $step * 1e9}]]
}
lassign $window from_ns to_ns
set begin [expr {round($from_ns * 1e-9 / $step)}]
set end [expr {round($to_ns * 1e-9 / $step)}]
if {$begin < $first || $end > $last} {
    cannot_run [format "window %.1f to %.1f ns lies outside the dump, %.1f to %.1f ns" \
                    $from_ns $to_ns [expr {$first * $step * 1e9}] [expr {$last * $step * 1e9}]]
}
if {[catch {read_vcd -scope $::env(SCOPE) -nets -begin_time $begin -end_time $end $::env(VCD)} message]} {
    cannot_run "read_vcd: $message"
}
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
    cannot_run "no pin annotated from $::env(VCD)"
}
set coverage [expr {100.0 * [dict get $counts vcd] / $pins}]
if {$coverage < 90.0} {
    cannot_run "the dump gives the activity of only [format %.1f $coverage]% of the pins"
}
puts [format "power breakdown: %s window %.1f to %.1f ns, activity of %.1f%% of %d pins" $run $from_ns $to_ns $coverage $pins]

# Sort the instances into groups
set block [ord::get_db_block]
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV|CKBUF|ICG)} [[$inst getMaster] getName]]
}
# Clock cells behind a net, through buffers, inverters and gates, as far as the sinks
proc tree_behind {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_tree_cell $inst] && [set below [output_net $inst]] ne "NULL"} {
            lappend cells $inst {*}[tree_behind $below]
        }
    }
    return $cells
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
set group_of {}
foreach gate [$block getInsts] {
    if {[regexp {^u_occ_(core|pma|h)\.g_trunk\[(\d+)\]\.u_gate\.u_cell$} [plain [$gate getName]] -> domain index]} {
        set trunk "clock/${domain}_trunk$index"
        dict set group_of [plain [$gate getName]] $trunk
        foreach inst [tree_behind [output_net $gate]] {
            dict set group_of [plain [$inst getName]] $trunk
        }
    }
}
set trunk_cells [dict size $group_of]
if {$trunk_cells == 0} {
    cannot_run "no trunk gate u_occ_*.g_trunk\[*\].u_gate.u_cell"
}
# Everything else on a clock net ahead of the trunk gates is the root of its domain
foreach clock_port {core_clk pma_clk hclk test_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    foreach inst [concat [tree_behind $net] [lmap iterm [$net getITerms] { $iterm getInst }]] {
        set name [plain [$inst getName]]
        if {![dict exists $group_of $name] && ([is_tree_cell $inst] || [string match u_occ_* $name])} {
            dict set group_of $name clock/roots
        }
    }
}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $group_of $name]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        dict set group_of $name "sram/$name"
    } elseif {[string match u_occ_* $name]} {
        dict set group_of $name clock/roots
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
        dict set group_of $name registers
    } else {
        dict set group_of $name combinational
    }
}

# Power of every instance at each corner, by group and by threshold flavour
set scenes {}
foreach scene [sta::scenes] {
    dict set scenes [$scene name] $scene
}
set table [open $report/$run.tsv w]
puts $table "run\tcorner\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [plain [$inst getName]]
    }
}
set macros [lsort $macros]
foreach {scene label} $corners {
    set sums {}
    set vt_leakage {RVT 0.0 LVT 0.0 SLVT 0.0 other 0.0}
    set total 0.0
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        set name_db [string map {\\ {}} $name]
        lassign [sta::instance_power $inst [dict get $scenes $scene]] internal switching leakage all
        if {![dict exists $group_of $name_db]} {
            cannot_run "instance $name_db is in no group"
        }
        set group [dict get $group_of $name_db]
        dict set sta_inst $name_db $inst
        foreach {key value} [list internal $internal switching $switching leakage $leakage total $all] {
            dict set sums $group $key [expr {[expr {[dict exists $sums $group $key] ? [dict get $sums $group $key] : 0.0}] + 1e3 * $value}]
        }
        set total [expr {$total + 1e3 * $all}]
        set vt other
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name] -> flavour]} {
            set vt [dict get {R RVT L LVT SL SLVT} $flavour]
        }
        dict set vt_leakage $vt [expr {[dict get $vt_leakage $vt] + 1e3 * $leakage}]
    }
    dict set totals $scene $total
    foreach group [lsort [dict keys $sums]] {
        set row [dict get $sums $group]
        puts $table [format "%s\t%s\t%s\t%.5f\t%.5f\t%.5f\t%.5f" $run $scene $group [dict get $row internal] \
                         [dict get $row switching] [dict get $row leakage] [dict get $row total]]
    }
    foreach vt {RVT LVT SLVT other} {
        puts $table [format "%s\t%s\tleakage/%s\t0\t0\t%.5f\t%.5f" $run $scene $vt [dict get $vt_leakage $vt] [dict get $vt_leakage $vt]]
    }
    puts $table [format "%s\t%s\ttotal\t\t\t\t%.5f" $run $scene $total]
    dict set all_sums $scene $sums
    dict set all_vt $scene $vt_leakage
}

# The design's own power report, for comparison with the sum of the instances
foreach {scene label} $corners {
    report_power -scene $scene -format json -digits 6 > $report/$run.$scene.json
}

# The SRAMs' clock pins last: hold them still and measure each SRAM again
set clock_pins {}
foreach name $macros {
    foreach pin [get_pins -of_objects [dict get $sta_inst $name]] {
        if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
            lappend clock_pins $pin
        }
    }
}
if {[llength $clock_pins] == 0} {
    cannot_run "no SRAM clock pin found"
}
foreach pin $clock_pins {
    lassign [get_property $pin activity] density duty source
    dict set clock_density [get_full_name $pin] $density
}
# The share of the window in which each SRAM's enables are high
foreach name $macros {
    set shares {}
    foreach pin [get_pins -of_objects [dict get $sta_inst $name]] {
        if {[get_property $pin lib_pin_name] in {ce_in ren_in wen_in}} {
            lassign [get_property $pin activity] density duty source
            lappend shares "[get_property $pin lib_pin_name] [format %.1f%% [expr {100.0 * $duty}]]"
        }
    }
    puts "power breakdown: $run $name enables high: [join $shares {, }]"
}
set_power_activity -pins $clock_pins -activity 0 -duty 0.5
foreach {scene label} $corners {
    foreach name $macros {
        lassign [sta::instance_power [dict get $sta_inst $name] [dict get $scenes $scene]] internal switching leakage all
        set before [dict get $all_sums $scene "sram/$name"]
        set clock_mw [expr {[dict get $before internal] - 1e3 * $internal}]
        set other_mw [expr {[dict get $before total] - [dict get $before leakage] - $clock_mw}]
        puts $table [format "%s\t%s\tsram_clock_pins/%s\t%.5f\t0\t0\t%.5f" $run $scene $name $clock_mw $clock_mw]
        puts $table [format "%s\t%s\tsram_other_pins/%s\t%.5f\t0\t0\t%.5f" $run $scene $name $other_mw $other_mw]
    }
}
close $table
foreach {name density} $clock_density {
    puts [format "power breakdown: %s clock pin %s toggles %.4g times a second" $run $name $density]
}

# Print the summary
set channel [open $report/$run.tsv]
gets $channel
set rows [lmap line [split [string trim [read $channel]] \n] { split $line \t }]
close $channel
foreach {scene label} $corners {
    set sram_clock 0.0
    set sram_other 0.0
    set sram_leak 0.0
    set clocks 0.0
    foreach row $rows {
        lassign $row r corner group internal switching leakage total
        if {$corner ne $scene} continue
        switch -glob -- $group {
            sram_clock_pins/* { set sram_clock [expr {$sram_clock + $total}] }
            sram_other_pins/* { set sram_other [expr {$sram_other + $total}] }
            sram/* { set sram_leak [expr {$sram_leak + $leakage}] }
            clock/* { set clocks [expr {$clocks + $total}] }
        }
    }
    set sums [dict get $all_sums $scene]
    set vt [dict get $all_vt $scene]
    puts [format "power breakdown: %s, %s (%s): total %.3f mW; SRAMs %.3f (clock pins %.3f, other pins %.3f, leakage %.3f); clock networks %.3f; registers %.3f; combinational %.3f; leakage RVT %.3f, LVT %.3f, SLVT %.3f" \
              $run $scene $label [dict get $totals $scene] [expr {$sram_clock + $sram_other + $sram_leak}] \
              $sram_clock $sram_other $sram_leak $clocks [dict get $sums registers total] \
              [dict get $sums combinational total] [dict get $vt RVT] [dict get $vt LVT] [dict get $vt SLVT]]
}
puts "POWER BREAKDOWN DONE: $run, $report/$run.tsv"

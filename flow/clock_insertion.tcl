# Clock insertion delay and skew

# Report, for every clock that reaches registers in each mode, the latest arrival at a register
# or SRAM clock pin (insertion delay, with the late derate) and the spread between the earliest
# arrival with the early derate and the latest with the late one (skew), at the slow corner.

set ::clock_tree_built 1
source [file join [file dirname [info script]] read_scenes.tcl]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    puts "clock insertion: parasitics from $::env(SPEF)"
    read_spef $::env(SPEF)
} else {
    puts "clock insertion: parasitics estimated from the placement"
    estimate_parasitics -placement
}

set insertion_limit 350.0
set skew_limit 80.0
set failures 0
set rows 0
set table [open $::env(REPORT) w]
puts $table "mode\tclock\tinsertion_ps\tskew_ps\tearliest_pin\tlatest_pin\tverdict"

foreach mode $timing_modes {
    set scene ${mode}_slow
    set_mode $mode
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        with_output_to_variable text { report_clock_latency -scene $scene -clock [get_clocks $clock] -digits 2 }
        # Take the rising edge, at which every register and SRAM of the design is clocked
        set rise [string range $text [string first "rise -> rise" $text] end]
        set next [string first "fall -> fall" $rise]
        if {$next > 0} {
            set rise [string range $rise 0 $next]
        }
        if {![regexp {\n\s*([-0-9.]+)\s+network latency (\S+)} $rise -> early_network early_pin]} {
            if {[string first "network latency" $text] < 0} {
                puts "clock insertion: $mode $clock reaches no register"
                continue
            }
            error "clock insertion: cannot read the earliest arrival of $clock in $mode"
        }
        if {![regexp {\n\s+([-0-9.]+) network latency (\S+)} [string range $rise [string first $early_pin $rise] end] -> late_network late_pin]} {
            error "clock insertion: cannot read the latest arrival of $clock in $mode"
        }
        if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $rise -> earliest latest skew]} {
            error "clock insertion: cannot read the latency of $clock in $mode"
        }
        set verdict pass
        if {$latest > $insertion_limit || $skew > $skew_limit} {
            set verdict FAIL
            incr failures
        }
        incr rows
        puts $table "$mode\t$clock\t$latest\t$skew\t$early_pin\t$late_pin\t$verdict"
        puts "clock insertion: $mode $clock insertion [format %.1f $latest] ps (limit $insertion_limit),\
              skew [format %.1f $skew] ps (limit $skew_limit), $verdict"
    }
}
close $table

# Count the hold buffers in front of the SRAMs' inputs: the chain of cells that hold repair
# added (named hold*) between each input and the logic that drives it
set block [ord::get_db_block]
set hold_buffers 0
set sram_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            continue
        }
        incr sram_inputs
        set net [$iterm getNet]
        set seen {}
        while {1} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match hold* [$driver getName]] || [dict exists $seen [$driver getName]]} {
                break
            }
            dict set seen [$driver getName] 1
            incr hold_buffers
            set net ""
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set net [$input getNet]
                }
            }
            if {$net eq ""} {
                break
            }
        }
    }
}
if {$sram_inputs == 0} {
    error "clock insertion: no SRAM inputs found"
}
puts "clock insertion: $hold_buffers hold buffers in front of $sram_inputs SRAM inputs"

if {$rows == 0} {
    error "clock insertion: no clock reaches a register"
}
if {$failures} {
    puts "CLOCK INSERTION FAIL: $failures of $rows clocks over a limit"
    exit 1
}
puts "CLOCK INSERTION PASS: $rows clocks within 350 ps insertion and 80 ps skew"

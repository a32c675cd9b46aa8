# Clock audit by mode

source [file join [file dirname [info script]] read_design.tcl]

# Take a setting from the environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

# Read the expected domains
set domain_file [setting CLOCK_DOMAINS [file join [file dirname [info script]] .. tests audit clock_domains.tcl]]
if {[catch {source $domain_file} message]} {
    puts "FAIL cannot read the domain table $domain_file: $message"
    puts "CLOCK AUDIT FAIL"
    exit 1
}
set explained_used [lrepeat [llength $explained_findings] 0]
foreach entry $explained_findings {
    if {[llength $entry] != 4 || [lindex $entry 1] ni {no_clock wrong_clock gate_held_open no_uncertainty}} {
        fail "the explanation '$entry' is not a mode, a finding, a pattern and a reason"
    }
}

# Read the database
set database [setting DATABASE build/flow/final/utx.odb]
if {![file readable $database]} {
    puts "FAIL cannot read the database $database"
    puts "CLOCK AUDIT FAIL"
    exit 1
}
read_db $database
set libraries [lmap library [get_libs *] { get_name $library }]

# Find the clock pin of every flip-flop, latch, memory and clock gate
set cells [get_cells -filter "is_sequential == 1 || is_memory == 1 || is_macro == 1 || is_clock_gate == 1" *]
set clock_pins [get_pins -quiet -of_objects $cells -filter "is_clock == 1"]
puts "audit: [llength $cells] sequential cells, [llength $clock_pins] clock pins in $database"
if {![llength $clock_pins]} {
    fail "the design has no registers"
}
set pin_names [lmap pin $clock_pins { get_full_name $pin }]
set known [dict create]
foreach name $pin_names {
    dict set known $name 1
}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $known [get_full_name $pin]]} {
        fail "register clock pin [get_full_name $pin] has no clock attribute in its library"
    }
}

# Assign each clock pin its domain
set domain_of [dict create]
set gate_pins {}
foreach pin $clock_pins name $pin_names {
    set instance [get_full_name [get_property $pin instance]]
    set domain ""
    foreach {pattern candidate} $register_domains {
        if {[string match $pattern $instance]} {
            set domain $candidate
            break
        }
    }
    if {$domain eq ""} {
        fail "$name belongs to no domain of $domain_file"
    } elseif {![dict exists $domain_clocks $domain]} {
        fail "$name is in domain $domain, which has no clocks in $domain_file"
    }
    dict set domain_of $name $domain
    if {[get_property [get_property $pin instance] is_clock_gate]} {
        lappend gate_pins $pin
    }
}

# Record a finding, unless the table explains it
proc finding {mode kind object text} {
    global explained_findings explained_used counts
    set index 0
    foreach entry $explained_findings {
        lassign $entry explained_mode explained_kind pattern reason
        if {$explained_mode eq $mode && $explained_kind eq $kind && [string match $pattern $object]} {
            lset explained_used $index 1
            dict incr counts explained
            puts "  explained $kind $object: $text ($reason)"
            return
        }
        incr index
    }
    dict incr counts $kind
    puts "  $kind $object: $text"
}

set modes [setting MODES {func shift capture}]
set sdc_dir [setting SDC_DIR constraints]
set report_dir [setting REPORT_DIR build/audit]
file mkdir $report_dir
set kinds {no_clock wrong_clock gate_held_open no_uncertainty explained}
set summary {}

foreach mode $modes {
    puts "audit: mode $mode"
    set counts [dict create]
    foreach kind $kinds {
        dict set counts $kind 0
    }

    # Read the mode's constraints into a mode and scene of their own
    set sdc_file [file join $sdc_dir utx_$mode.sdc]
    if {![file readable $sdc_file]} {
        fail "$mode: cannot read $sdc_file"
        continue
    }
    if {[catch {read_sdc -mode $mode $sdc_file} message]} {
        fail "$mode: $sdc_file stops with: $message"
        continue
    }
    define_scene $mode -mode $mode -liberty $libraries
    set_mode $mode
    set clock_names [lmap clock [all_clocks] { get_name $clock }]
    if {![llength $clock_names]} {
        fail "$mode: $sdc_file defines no clocks"
        continue
    }
    foreach {domain clocks} $domain_clocks {
        if {![dict exists $clocks $mode]} {
            fail "$mode: domain $domain has no clock for this mode in $domain_file"
        } elseif {[dict get $clocks $mode] ni $clock_names} {
            fail "$mode: clock [dict get $clocks $mode] of domain $domain is not defined"
        }
    }

    # Compare the clocks at each clock pin with its domain's
    set per_clock [dict create]
    set unclocked [dict create]
    set table {}
    foreach pin $clock_pins name $pin_names {
        set domain [dict get $domain_of $name]
        set expected ""
        if {$domain ne "" && [dict exists $domain_clocks $domain $mode]} {
            set expected [dict get $domain_clocks $domain $mode]
        }
        set seen [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
        foreach clock $seen {
            dict incr per_clock $clock
        }
        if {![llength $seen]} {
            dict incr per_clock (none)
            dict set unclocked $name 1
            finding $mode no_clock $name "no clock arrives, expected $expected ($domain)"
        } elseif {$seen ne [list $expected]} {
            finding $mode wrong_clock $name "sees [join $seen {, }], expected $expected ($domain)"
        }
        lappend table [list $name $domain $expected [join $seen ,]]
        if {$domain eq "spare" && $seen eq [list $expected]} {
            dict incr counts spare
        }
    }
    if {[dict exists $counts spare]} {
        puts "  spare flip-flops: [dict get $counts spare] on [dict get $domain_clocks spare $mode], each with its data input tied,\
              so they capture nothing"
        dict unset counts spare
    }

    # List the clock pins that the timer finds unclocked or held constant
    with_output_to_variable listing { check_setup -verbose -no_clock }
    foreach line [split $listing \n] {
        if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) [0-9]+ } $line]} {
            continue
        }
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            if {![dict exists $unclocked $name]} {
                finding $mode no_clock $name "the timer finds it unclocked or held constant"
            }
        } else {
            fail "$mode: cannot parse the unclocked pin list: $line"
        }
    }

    # Check that no gate is held open by a constant, which can leave registers untimed
    foreach pin $gate_pins {
        set gate [get_property $pin instance]
        foreach input [get_pins -of_objects $gate -filter "direction == input && is_clock == 0"] {
            if {[sta::pin_sim_logic_value $input] eq "1"} {
                finding $mode gate_held_open [get_full_name $input] "is held at 1 in this mode"
            }
        }
    }

    # Check setup and hold uncertainty of every clock
    set written [file join $report_dir clock_audit_$mode.sdc]
    file delete -force $written
    write_sdc -mode $mode $written
    if {![file readable $written]} {
        fail "$mode: the timer wrote no constraints to check the uncertainty"
        continue
    }
    set stream [open $written]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    set uncertainty [dict create]
    foreach line [split $text \n] {
        if {![string match set_clock_uncertainty* $line]} {
            continue
        }
        if {[regexp {\s-(rise_|fall_)?(from|to)\s} $line]} {
            continue
        }
        if {[regexp {^set_clock_uncertainty\s+(-setup\s+|-hold\s+)?([-0-9.eE+]+)\s+(\S+|\{[^\}]*\}|\[get_clocks \{[^\}]*\}\])\s*$} \
                $line -> side value object]} {
            regexp {^(?:\[get_clocks )?\{?([^\}\]]+)\}?\]?$} $object -> clock
            set sides [expr {$side eq "" ? {setup hold} : [string trim [string range $side 1 end]]}]
            if {$value > 0} {
                foreach check $sides {
                    dict set uncertainty "$clock $check" $value
                }
            }
        } else {
            fail "$mode: cannot parse the uncertainty line: $line"
        }
    }
    foreach clock $clock_names {
        foreach check {setup hold} {
            if {![dict exists $uncertainty "$clock $check"]} {
                finding $mode no_uncertainty $clock "has no $check uncertainty"
            }
        }
    }

    # Write the mode's register table
    set stream [open [file join $report_dir clock_audit_$mode.tsv] w]
    puts $stream "pin\tdomain\texpected\tseen"
    foreach row $table {
        puts $stream [join $row \t]
    }
    close $stream

    # Summarize the mode
    foreach clock [concat $clock_names (none)] {
        set pins [expr {[dict exists $per_clock $clock] ? [dict get $per_clock $clock] : 0}]
        puts [format "summary: %-8s clock %-14s %6d clock pins" $mode $clock $pins]
    }
    set line [format "summary: %-8s" $mode]
    foreach kind $kinds {
        append line " $kind [dict get $counts $kind]"
    }
    puts $line
    lappend summary $line
    foreach kind [lrange $kinds 0 end-1] {
        incr failures [dict get $counts $kind]
    }
}

# Report explanations that explain nothing
foreach entry $explained_findings used $explained_used {
    if {!$used && [lindex $entry 0] in $modes} {
        fail "the explanation '$entry' matches no finding"
    }
}

puts "audit: [llength $modes] modes"
foreach line $summary {
    puts $line
}
if {$failures} {
    puts "CLOCK AUDIT FAIL: $failures failures"
    exit 1
}
puts "CLOCK AUDIT PASS"

# Self-contained constraints of one mode

source [file join [file dirname [info script]] config.tcl]

set mode $::env(MODE)
set output $::env(OUTPUT)
set corners $::env(CORNERS)
set source_sdc [file join $constraints_dir utx_$mode.sdc]

# Read the libraries of every corner, the slow ones first
foreach corner $corners {
    set corner_libs($corner) [lmap lib $slow_libs { string map [list _SS_ _${corner}_] $lib }]
    foreach lib $corner_libs($corner) {
        if {![file exists $lib]} {
            error "handoff: no library $lib"
        }
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(DATABASE)
set design [[ord::get_db_block] getName]

# Time the mode at every corner on the parasitics of that corner
set_mode $mode
foreach corner $corners {
    set spef [file join $::env(SPEF_DIR) ${design}_$corner.spef]
    if {![file exists $spef]} {
        error "handoff: no parasitics $spef"
    }
    read_spef -name $corner $spef
    define_scene ${mode}_$corner -mode $mode -liberty [concat $corner_libs($corner) $macro_libs] -spef $corner
}

# Read the constraints behind the built trees
# With every corner loaded, each port budget counts from the register nearest the mean clock
# arrival at all corners, so one reference pin serves every corner's timing.
set ::clock_tree_built 1
read_sdc -mode $mode $source_sdc
puts "handoff: $mode read at corners $corners"

# Find the reference pin of a port budget
proc reference_pin {clock} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "handoff: no register reference for $clock, so the clock tree is missing"
    }
    set pin [get_full_name [lindex $words $at+1]]
    if {![info exists ::reported($clock)]} {
        set ::reported($clock) 1
        set means [lmap corner $::corners { format %s=%.1f $corner [mean_clock_arrival $clock ${::mode}_$corner] }]
        puts "handoff: $clock budgets count from $pin (mean arrival $means)"
    }
    return $pin
}

# Record the SDC commands of the constraints in an interpreter of their own
# Object queries return their patterns, so that the written file names what the source names.
# Every sourced file outside constraints/ is skipped; the only one is the helper that gives
# at_mean_arrival, which is answered here with a resolved reference pin.
set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_clock_sense set_sense set_propagated_clock set_case_analysis set_logic_zero
    set_logic_one set_logic_dc set_disable_timing set_timing_derate set_driving_cell set_drive
    set_input_transition set_load set_fanout_load set_input_delay set_output_delay set_max_delay
    set_min_delay set_false_path set_multicycle_path group_path set_max_transition set_max_capacitance
    set_max_fanout set_min_pulse_width set_clock_gating_check set_max_time_borrow set_data_check
    set_ideal_network set_ideal_latency set_ideal_transition set_operating_conditions set_units
}
set records {}
set sourced {}
set skipped {}

# Find the line of a command from its text
# Tcl counts a line short for every continuation line before it in a braced body, so the
# reported line is only where the search starts.
proc record_command {file line text words} {
    set file [file normalize $file]
    if {![info exists ::source_lines($file)]} {
        set channel [open $file]
        set ::source_lines($file) [lmap source_line [split [read $channel] \n] {
            regsub -all {\s+} [string trim [string trimright [string trim $source_line] \\]] " "
        }]
        close $channel
    }
    regsub -all {\s+} [string trim $text] " " text
    set lines $::source_lines($file)
    for {set at [expr {$line - 1}]} {$at < [llength $lines]} {incr at} {
        set source_line [lindex $lines $at]
        if {$source_line ne "" && [string first $source_line $text] == 0} {
            lappend ::records [list $file [expr {$at + 1}] $words]
            return
        }
    }
    error "handoff: cannot find '$text' in $file"
}

proc note_source {file} {
    set file [file normalize $file]
    if {[file dirname $file] eq [file normalize $::constraints_dir]} {
        lappend ::sourced [file tail $file]
        return 1
    }
    lappend ::skipped $file
    return 0
}

interp create recorder
recorder alias record_command record_command
recorder alias note_source note_source
recorder alias reference_pin reference_pin
recorder eval [list set sdc_commands $sdc_commands]
recorder eval {
    rename source tcl_source
    proc source {file} {
        if {[note_source $file]} {
            uplevel 1 [list tcl_source $file]
        }
    }

    proc objects {query patterns} {
        lmap pattern $patterns { string cat \x01 $query \x02 $pattern }
    }
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
        proc $query {args} [format {
            if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
                error "handoff: %1$s takes patterns alone here, not '$args'"
            }
            objects %1$s [lindex $args 0]
        } $query]
    }
    foreach query {all_inputs all_outputs all_clocks} {
        proc $query {args} [format {
            if {[llength $args]} {
                error "handoff: %1$s takes no options here"
            }
            objects %1$s {{}}
        } $query]
    }
    proc at_mean_arrival {clock} {
        list -clock $clock -reference_pin [objects get_pins [list [reference_pin $clock]]]
    }

    rename unknown {}
    proc unknown {command args} {
        if {$command ni $::sdc_commands} {
            error "handoff: $command is no SDC command"
        }
        set frame [info frame -1]
        if {[dict get $frame type] ne "source"} {
            error "handoff: $command is not called from a file"
        }
        record_command [dict get $frame file] [dict get $frame line] [dict get $frame cmd] [concat [list $command] $args]
        return ""
    }
}
recorder eval [list set sdc_mode_file $source_sdc]
recorder eval {source $sdc_mode_file}
interp delete recorder
if {[llength $records] == 0} {
    error "handoff: $source_sdc gave no SDC command"
}
foreach file $skipped {
    puts "handoff: skipped [file tail $file], which the written file does not need"
}

# Write a word back as SDC text
proc is_objects {word} {
    if {[catch {llength $word} count] || $count == 0} {
        return 0
    }
    expr {[llength [lsearch -all -not -glob $word \x01*]] == 0}
}

proc sdc_word {word} {
    if {[is_objects $word]} {
        set groups {}
        foreach object $word {
            lassign [split [string range $object 1 end] \x02] query pattern
            dict lappend groups $query $pattern
        }
        set parts [dict values [dict map {query patterns} $groups {
            if {$patterns eq "{}"} {
                format {[%s]} $query
            } elseif {[regexp {[{}\\\s"]} [join $patterns ""]]} {
                format {[%s %s]} $query [list $patterns]
            } else {
                format {[%s {%s}]} $query [join $patterns]
            }
        }]]
        return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[concat [join $parts]\]"}]
    }
    if {[regexp {[\x01\x02]} $word]} {
        error "handoff: a list mixes objects and words: $word"
    }
    return [list $word]
}

# Find the comment blocks of a source file and the lines that each one explains
# A block explains the statement that follows it, an if or foreach as a whole, and the lines
# up to the next block. It is written once, above the first command that it explains.
proc comment_blocks {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set blocks {}
    set count [llength $lines]
    for {set at 0} {$at < $count} {incr at} {
        if {![regexp {^\s*#} [lindex $lines $at]]} continue
        set first $at
        while {$at + 1 < $count && [regexp {^\s*#} [lindex $lines $at+1]]} {
            incr at
        }
        set text [lmap line [lrange $lines $first $at] { string trim $line }]
        set owner [expr {$at + 1}]
        while {$owner < $count && [regexp {^\s*(#.*)?$} [lindex $lines $owner]]} {
            incr owner
        }
        set statement [lindex $lines $owner]
        set last $owner
        while {$last + 1 < $count && ![info complete $statement]} {
            incr last
            append statement \n [lindex $lines $last]
        }
        set next $owner
        while {$next < $count && ![regexp {^\s*#} [lindex $lines $next]]} {
            incr next
        }
        lappend blocks [list [expr {$first + 1}] [expr {$owner + 1}] [expr {max($last, $next - 1) + 1}] $text]
    }
    return $blocks
}

# Write the file
set channel [open $source_sdc]
set title [string trim [lindex [split [read $channel] \n] 0]]
close $channel
set database_sum [lindex [exec sha256sum $::env(DATABASE)] 0]
set channel [open $output.new w]
puts $channel $title
puts $channel "# Generated by flow/handoff_sdc.tcl from constraints/ ([join $sourced {, }]) and the routed layout of\
               $design (final database sha256 [string range $database_sum 0 15]); edit constraints/ instead"
puts $channel "# Times are in ps and capacitances in fF, the units of the kit's Liberty"

set written {}
set noted {}
foreach record $records {
    lassign $record file line words
    if {![info exists blocks($file)]} {
        set blocks($file) [comment_blocks $file]
    }
    set comments {}
    foreach block $blocks($file) {
        lassign $block first from to text
        if {$first < $line && $from <= $line && $line <= $to && ![dict exists $written $file,$first]} {
            dict set written $file,$first 1
            lappend comments [join $text \n]
        }
    }

    # Say once for each clock where its port budgets count from
    set clock [lindex $words [lsearch -exact $words -clock]+1]
    if {"-reference_pin" in $words && ![dict exists $noted $clock]} {
        dict set noted $clock 1
        set note "# Count from the register nearest the mean arrival of $clock at every corner"
        if {[llength $comments]} {
            lset comments end "[lindex $comments end]\n$note"
        } else {
            lappend comments $note
        }
    }

    if {[llength $comments]} {
        puts $channel ""
        puts $channel [join $comments \n\n]
    }
    puts $channel [join [lmap word $words { sdc_word $word }]]
}
puts $channel ""
puts $channel "# Propagate every clock through the built trees"
puts $channel {set_propagated_clock [all_clocks]}
close $channel
file rename -force $output.new $output
puts "handoff: wrote $output, [llength $records] commands from [llength $sourced] files"

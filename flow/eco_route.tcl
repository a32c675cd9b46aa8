# Placement and routing of the functional patch

set ::clock_tree_built 1
source [file join [file dirname [info script]] read_scenes.tcl]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $::env(RESULT)]

set block [ord::get_db_block]
set started [clock seconds]

proc report_scenes {step} {
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        puts "timing: $step $scene setup [format %.1f [sta::worst_slack -max -scene $scene]] ps,\
              hold [format %.1f [sta::worst_slack -min -scene $scene]] ps"
    }
}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    return $lines
}

# Cells and nets of the patch
set added {}
foreach line [read_lines $::env(PATCH_RESULT).added] {
    set inst [$block findInst [lindex [split $line \t] 0]]
    if {$inst eq "NULL"} {
        error "eco route: no patch cell [lindex [split $line \t] 0]"
    }
    lappend added $inst
}
set touched_nets {}
foreach name [read_lines $::env(PATCH_RESULT).touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no touched net $name"
    }
    lappend touched_nets $net
}
report_scenes patched

# Remove the fill around the new cells and the cells they connect to, so that legalization
# and repair find room there
# The window is given in um. Nets of more than 32 pins, such as clock and scan enable leaves,
# bring no window, since their other pins do not move.
set fill_window [expr {round(3.0 * [$block getDefUnits])}]
set near {}
foreach inst $added {
    dict set near [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
            continue
        }
        foreach other [$net getITerms] {
            dict set near [[$other getInst] getName] [$other getInst]
        }
    }
}
set boxes {}
dict for {name inst} $near {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $fill_window}] [expr {$y - $fill_window}] \
                        [expr {$x + $fill_window}] [expr {$y + $fill_window}]]
}
set removed_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] $x $y]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "eco route: [llength $removed_fill] fill cells removed"

# Lock every cell that the patch did not add
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco route: [llength $locked] cells locked"

# Pins of every signal net, to find the nets that a step rewires
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

proc destroy_wires {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc rewired {before} {
    set nets {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend nets [[ord::get_db_block] findNet $name]
        }
    }
    return $nets
}

# Legalize the new cells, then route the nets whose pins changed
global_route -start_incremental
detailed_placement
check_placement -verbose
destroy_wires $touched_nets
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes global_route

# Repair on the global routes, as the routing stage does, and route what repair rewired
# Unchanged cells stay where they are, but may be sized. Hold is repaired only where it
# misses the margin, since the router would otherwise pad ends all over the unchanged layout.
if {![info exists eco_hold_options]} {
    set eco_hold_options {}
}
set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options
detailed_placement
check_placement -verbose
set repaired_nets [rewired $before]
destroy_wires $repaired_nets
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes global_route_repaired

# Route in detail, then repair on extracted wires
detailed_route -output_drc [file dirname $::env(RESULT)]/route_drc.rpt -verbose 1
puts "eco route: [llength $touched_nets] nets of the patch and [llength $repaired_nets] nets of repair\
      routed again, [expr {[clock seconds] - $started}] s"
repair_patch_on_routes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes detailed_route

# Fill the gaps again, decoupling cells first
# Fill takes its name from its row and site, so a gap that the patch left as it was gets back
# the same cells under the same names.
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "checks: wiring faults [wiring_faults]"

# Unlock the cells, list the cells removed with their reasons, and write the result
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set handle [open $::env(RESULT).removed w]
foreach line [read_lines $::env(PATCH_RESULT).removed] {
    if {$line ne ""} {
        puts $handle $line
    }
}
set fill_changed 0
foreach entry $removed_fill {
    lassign $entry name master x y
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} {
        continue
    }
    puts $handle "$name\t$master\tfill where the patch's cells and repair now stand"
    incr fill_changed
}
puts "eco route: $fill_changed fill cells of the base not laid again as they were"
close $handle
puts "eco route: done in [expr {[clock seconds] - $started}] s"
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v

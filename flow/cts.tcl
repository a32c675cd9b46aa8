# Clock tree

source [file join [file dirname [info script]] read_scenes.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir [file dirname $::env(RESULT)]

proc instances_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "clock tree: [$inst getName] drives no net"
}

# Move each controller to the centre of the sinks behind its trunk gates
foreach domain {core pma h} {
    set gates [instances_matching "u_occ_$domain.g_trunk*u_gate.u_cell"]
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach gate $gates {
        foreach iterm [[clock_output $gate] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr sinks
            }
        }
    }
    if {$sinks == 0} {
        error "clock tree: no sinks behind the $domain controller"
    }
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    set controller [instances_matching "u_occ_$domain.*"]
    foreach inst $controller {
        $inst setLocation $centre_x $centre_y
        $inst setPlacementStatus PLACED
    }
    puts "clock tree: $domain controller, [llength $controller] cells, at\
          [format {%.1f %.1f} [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]] um,\
          centre of $sinks sinks behind [llength $gates] gates"
}

# Use the SLVT flavour of the mux, select inverter and gates
foreach {from to} $clock_controller_swaps {
    set master [[ord::get_db] findMaster $to]
    foreach inst [instances_matching "u_occ_*"] {
        if {[[$inst getMaster] getName] eq $from} {
            $inst swapMaster $master
        }
    }
}
detailed_placement
foreach inst [instances_matching "u_occ_*.u_mux.*"] {
    $inst setPlacementStatus FIRM
}
foreach inst [instances_matching "u_occ_*.g_trunk*u_gate.u_cell"] {
    $inst setPlacementStatus FIRM
}

# Take the SRAM clock pins off their trunks, to hang them on the register tree later
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            set net [$iterm getNet]
            lappend macro_clocks [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "clock tree: [llength $macro_clocks] SRAM clock pins taken off the trunks"

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr half {*}$tree_options

# Hang each SRAM on the register tree of its own trunk
# Each SRAM gets a buffer of its own, fed from the net that feeds the leaf buffer nearest to its
# clock pins, so that it is clocked at the leaves' level without loading a leaf.
proc leaf_nets {net} {
    set below {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend below [clock_output $inst]
        }
    }
    if {![llength $below]} {
        return [list $net]
    }
    set leaves {}
    foreach next $below {
        lappend leaves {*}[leaf_nets $next]
    }
    return $leaves
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set by_macro {}
foreach entry $macro_clocks {
    lassign $entry iterm trunk_name
    dict lappend by_macro [[$iterm getInst] getName] $entry
}
dict for {macro entries} $by_macro {
    lassign [lindex $entries 0] first_iterm trunk_name
    lassign [$first_iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets [$block findNet $trunk_name]] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set feed [[[$best getInst] findITerm A] getNet]
    set name [string map {. _ [ _ ] _ \\ {}} $macro]
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
        [lindex $entry 0] connect $net
    }
    $buffer setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    puts "clock tree: $macro on [$feed getName] through [$buffer getName],\
          [format %.1f [expr {double($best_distance) / $dbu}]] um from the nearest leaf"
}
detailed_placement
global_connect

# Keep the trunks from the ports to the gates on wide, spaced wires
create_ndr -name clock_trunk {*}$clock_trunk_rule
foreach domain {core pma h} {
    set mux [lindex [instances_matching "u_occ_$domain.u_mux.u_cell"] 0]
    foreach iterm [$mux getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ne "POWER" && [$iterm getSigType] ne "GROUND"
            && [[$iterm getMTerm] getName] in {A1 A2 B1 Y}} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
}

# Time the built trees, with port budgets against the registers' mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
foreach mode $timing_modes {
    read_sdc -mode $mode [file join $constraints_dir utx_$mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULT).tree.odb

# Repair setup, then hold at the fast corner of every mode
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts "timing: $scene setup [format %.1f [sta::worst_slack -max -scene $scene]] ps,\
          hold [format %.1f [sta::worst_slack -min -scene $scene]] ps"
}

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v

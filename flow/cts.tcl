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

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr half {*}$tree_options

# Rebuild test_clk's line to the three muxes: a buffer for each mux beside the port, each
# driving its own wire, which later repair leaves as it is
# The tree builder balances test_clk's branches against each other, which delays the line to
# the core mux by over 100 ps, although shift needs no balance between the domains. The port
# buffer, the repair's inverter pairs and the tree's buffers on the way to the muxes all go
# first, and each mux input is joined to the port again.
proc line_cells {net} {
    set cells {}
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
            lassign [line_cells [clock_output $inst]] below_cells below_ends
            lappend cells $inst {*}$below_cells
            lappend ends {*}$below_ends
        } else {
            lappend ends $iterm
        }
    }
    return [list $cells $ends]
}
unset_dont_touch [get_nets test_clk]
set test_net [$block findNet test_clk]
lassign [line_cells $test_net] test_line test_ends
foreach iterm $test_ends {
    if {![string match u_occ_*.u_mux.u_cell [[$iterm getInst] getName]]} {
        error "clock tree: test_clk reaches [[$iterm getInst] getName] on its way to the muxes"
    }
    $iterm disconnect
    $iterm connect $test_net
}
set line_nets [lmap inst $test_line { clock_output $inst }]
foreach inst $test_line {
    odb::dbInst_destroy $inst
}
foreach net $line_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set test_port [$block findBTerm test_clk]
set port_box [[lindex [$test_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
foreach domain {core pma h} {
    set mux [lindex [instances_matching "u_occ_$domain.u_mux.u_cell"] 0]
    insert_buffer -load_pins [list [get_pins [$mux getName]/B1]] -buffer_cell $test_clock_buffer \
        -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 2.0}]] \
        -buffer_name test_clk_$domain -net_name test_clk_$domain
    set_dont_touch [get_nets [[[$mux findITerm B1] getNet] getName]]

    lassign [$mux getLocation] mux_x mux_y
    set length [expr {double(abs($mux_x - $port_x) + abs($mux_y - $port_y)) / $dbu}]
    puts "clock tree: test_clk line to the $domain mux, [format %.0f $length] um"
}
set_dont_touch [get_nets test_clk]
puts "clock tree: test_clk line rebuilt, [llength $test_line] cells taken out, [llength $test_ends] mux inputs"

# Report the leaf that clocks each SRAM
# The tree builder gives each SRAM clock pin a leaf buffer of its own in the register tree of
# its trunk, balanced with the registers, so the SRAMs stay on their trunks during the build.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            set net [$iterm getNet]
            puts "clock tree: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName],\
                  [llength [$net getITerms]] pins"
        }
    }
}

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

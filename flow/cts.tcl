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

# Take the SRAM clock gates off the trunks while the trees are built
# Each gate drives one SRAM clock pin. Were its clock pin a sink of the tree, the SRAM pin would
# come one gate delay after the registers around it. The gates are joined to the built tree
# below, each at the point whose arrival puts its SRAM pin level with its trunk's registers.
set macro_gates [instances_matching "*u_macro_gate*.u_cell"]
set macro_gate_nets {}
foreach gate $macro_gates {
    set iterm [$gate findITerm CLK]
    dict set macro_gate_nets [$gate getName] [$iterm getNet]
    $iterm disconnect
}
puts "clock tree: [llength $macro_gates] SRAM clock gates taken off their trunks for the build"

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr half {*}$tree_options

# Keep the spare flip-flops as the tree left them, on their leaves
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops [string match DFF* [[$inst getMaster] getName]]
    }
}
puts "clock tree: $spare_flops spare flip-flops on the leaves, every spare cell dont_touch"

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

# Feed each SRAM clock gate from the head of its trunk
# The tree is balanced at the SRAM pins, not at the gates: each gate takes its clock from the
# net at the head of its trunk, ahead of the tree's first buffer, over a line of its own. The
# line is a clock buffer beside the trunk's head and, where the SRAM pin would still come too
# early, a second one beside the gate. Each choice of buffers is tried with the wires estimated
# from placement, and the gate keeps the one that brings its SRAM pin nearest the mean arrival
# of the registers of its trunk at the slow corner in func mode. The line adds one pin to the
# trunk's head net, so the registers' tree keeps its timing.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach mode $timing_modes {
    read_sdc -mode $mode [file join $constraints_dir utx_$mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_entry_bounds
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
            lappend sinks {*}[tree_sinks [clock_output $inst]]
        } elseif {[regexp {^(DFF|SDF)} $master]} {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}
proc rise_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "clock tree: no arrival at [get_full_name $pin]"
    }
    return $value
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock tree: net [$net getName] has no driver"
}
# Build a line of buffers from a net to the clock pins of a group of gates: masters and their
# locations
proc build_line {gates index head masters locations} {
    set source $head
    set cells {}
    set nets {}
    foreach master $masters location $locations {
        set number [llength $cells]
        set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] sram_clock_buf_${index}_$number]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $::block sram_clock_${index}_$number]
        $net setSigType CLOCK
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $net
        lappend cells $inst
        lappend nets $net
        set source $net
    }
    foreach gate $gates {
        [$gate findITerm CLK] connect $source
    }
    return [list $cells $nets]
}
proc remove_line {gates line} {
    foreach gate $gates {
        [$gate findITerm CLK] disconnect
    }
    lassign $line cells nets
    foreach inst $cells {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}
proc mean_arrival {head} {
    set arrivals [lmap pin [tree_sinks $head] { rise_arrival $pin }]
    if {[llength $arrivals] == 0} {
        error "clock tree: no registers behind [$head getName]"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
proc gate_macro_pin {gate} {
    foreach iterm [[clock_output $gate] getITerms] {
        if {[$iterm isInputSignal]} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    error "clock tree: [$gate getName] drives no SRAM pin"
}
# The error of a group: its SRAM pin furthest from the target
proc group_error {gates target} {
    set worst 0.0
    foreach gate $gates {
        set error_ps [expr {[rise_arrival [gate_macro_pin $gate]] - $target}]
        if {abs($error_ps) > abs($worst)} {
            set worst $error_ps
        }
    }
    return $worst
}

# Group the gates of each trunk that stand within 10 um of each other, such as an accumulator's
# read and write gates, so that each group takes one line
set sram_line_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_head_buffer BUFx8_ASAP7_75t_SL
set groups {}
foreach gate $macro_gates {
    set head [dict get $macro_gate_nets [$gate getName]]
    lassign [$gate getLocation] x y
    set joined 0
    foreach key [dict keys $groups] {
        lassign [dict get $groups $key] group_head group_gates
        lassign [[lindex $group_gates 0] getLocation] gx gy
        if {$group_head eq $head && abs($x - $gx) + abs($y - $gy) <= 10 * $dbu} {
            dict set groups $key [list $group_head [concat $group_gates [list $gate]]]
            set joined 1
            break
        }
    }
    if {!$joined} {
        dict set groups [dict size $groups] [list $head [list $gate]]
    }
}

# One buffer beside each trunk's head takes every line of that trunk, so that the trunk gate
# sees a single added pin of 0.85 fF: nine line buffers of their own there slowed a trunk's
# registers by 45 ps, and one BUFx4 driving the nine gates' wires left them 50 ps late
set line_heads {}
foreach key [dict keys $groups] {
    set head [lindex [dict get $groups $key] 0]
    if {![dict exists $line_heads [$head getName]]} {
        set number [dict size $line_heads]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $sram_head_buffer] sram_clock_head_buf_$number]
        $inst setLocation {*}[[net_driver $head] getLocation]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block sram_clock_head_$number]
        $net setSigType CLOCK
        [$inst findITerm A] connect $head
        [$inst findITerm Y] connect $net
        dict set line_heads [$head getName] $net
    }
}

# Two passes: the second measures the registers again with every line in place, and chooses
# each group's line again while the others stand
set sram_lines {}
foreach pass {1 2} {
    set targets {}
    foreach key [dict keys $groups] {
        lassign [dict get $groups $key] head gates
        set names [join [lmap gate $gates { $gate getName }] { and }]
        if {![dict exists $targets [$head getName]]} {
            dict set targets [$head getName] [mean_arrival $head]
        }
        set target [dict get $targets [$head getName]]
        if {$pass == 2} {
            set error_ps [group_error $gates $target]
            if {abs($error_ps) <= 5.0} {
                puts [format "clock tree: pass 2, %s stay, SRAM pins within %+.1f ps of the mean of %.1f ps" $names $error_ps $target]
                continue
            }
            remove_line $gates [dict get $sram_lines $key]
        }
        set line_head [dict get $line_heads [$head getName]]
        lassign [[net_driver $head] getLocation] head_x head_y
        lassign [[lindex $gates 0] getLocation] gate_x gate_y
        set mid [list [expr {($head_x + $gate_x) / 2}] [expr {($head_y + $gate_y) / 2}]]
        set choices [list {} {}]
        foreach buffer $sram_line_buffers {
            lappend choices [list $buffer] [list [list $head_x $head_y]]
            lappend choices [list $buffer BUFx4_ASAP7_75t_SL] [list [list $head_x $head_y] [list $gate_x $gate_y]]
            lappend choices [list $buffer BUFx6f_ASAP7_75t_SL] [list [list $head_x $head_y] [list $gate_x $gate_y]]
            lappend choices [list $buffer BUFx6f_ASAP7_75t_SL] [list [list $head_x $head_y] $mid]
        }
        set best ""
        foreach {masters locations} $choices {
            set line [build_line $gates $key $line_head $masters $locations]
            estimate_parasitics -placement
            set error_ps [group_error $gates $target]
            remove_line $gates $line
            if {$best eq "" || abs($error_ps) < abs([lindex $best 0])} {
                set best [list $error_ps $masters $locations]
            }
        }
        lassign $best error_ps masters locations
        dict set sram_lines $key [build_line $gates $key $line_head $masters $locations]
        puts [format "clock tree: pass %d, %s fed from %s over %s, SRAM pins within %+.1f ps of their trunk's registers' mean of %.1f ps" \
                  $pass $names [$head getName] [join [concat $sram_head_buffer $masters] { and }] $error_ps $target]
    }
    estimate_parasitics -placement
}
global_connect
estimate_parasitics -placement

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
estimate_parasitics -placement
foreach mode $timing_modes {
    read_sdc -mode $mode [file join $constraints_dir utx_$mode.sdc]
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_entry_bounds
report_entry_bounds tree -scenes func_slow
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULT).tree.odb

# Repair setup, then hold at the fast corner of every mode
set_dont_use $repair_dont_use
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts "timing: $scene setup [format %.1f [sta::worst_slack -max -scene $scene]] ps,\
          hold [format %.1f [sta::worst_slack -min -scene $scene]] ps"
}
report_entry_bounds repaired -scenes func_slow

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v

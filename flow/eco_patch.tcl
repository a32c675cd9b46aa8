# Functional patch of the routed database

source [file join [file dirname [info script]] read_design.tcl]
read_db $::env(DATABASE)
read_sdc $::env(SDC_FUNC)
source $::env(PATCH)
file mkdir [file dirname $::env(RESULT)]

set block [ord::get_db_block]
set touched {}
set added {}
set removed {}

# Names as the database keeps them: brackets inside a name are escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco patch: no instance $name in the base"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco patch: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# A scan path may pass buffers and inverters that repair put in
proc passes_chain {inst} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc output_iterms {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

# Loads of a net: input pins and output ports
proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend result $bterm
        }
    }
    return $result
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name [regsub -all {[^A-Za-z0-9_]} "eco_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
        touch $net
    }
    return $net
}

# The chain from a scan output on to the next scan input or scan_out, through buffers and inverters
# Returns the nets and the pin that leads on from each, the last pin being the next stage.
proc chain_hops {net} {
    set hops {}
    while 1 {
        set next {}
        set found {}
        foreach load [loads $net] {
            if {[string match *BTerm* $load]} {
                if {[string match scan_out* [$load getName]]} {
                    lappend found $load
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend found $load
            } elseif {[passes_chain [$load getInst]] && [chain_reaches [[lindex [output_iterms [$load getInst]] 0] getNet]]} {
                lappend next $load
            }
        }
        if {[llength $found] + [llength $next] != 1} {
            error "eco patch: the chain splits or ends at [$net getName]"
        }
        if {[llength $found]} {
            lappend hops [list $net [lindex $found 0]]
            return $hops
        }
        lappend hops [list $net [lindex $next 0]]
        set net [[lindex [output_iterms [[lindex $next 0] getInst]] 0] getNet]
    }
}
proc chain_reaches {net} {
    foreach load [loads $net] {
        if {[string match *BTerm* $load]} {
            if {[string match scan_out* [$load getName]]} {
                return 1
            }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
            return 1
        } elseif {[passes_chain [$load getInst]] && [chain_reaches [[lindex [output_iterms [$load getInst]] 0] getNet]]} {
            return 1
        }
    }
    return 0
}

# Check the patch's names against the base
foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco patch: net $name is in the base already"
    }
}
foreach entry [concat $patch_cells $patch_registers] {
    if {[$block findInst [db_name [lindex $entry 0]]] ne "NULL"} {
        error "eco patch: instance [lindex $entry 0] is in the base already"
    }
}

# Find the base nets that enter the patch
# An input port is taken behind its port buffer, where the base's own logic reads it.
set net_of {}
foreach entry $patch_inputs {
    lassign $entry name kind object instance pin
    switch $kind {
        port {
            set bterm [$block findBTerm $object]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco patch: no connected port $object"
            }
            set net [$bterm getNet]
            set port_loads [loads $net]
            if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
                set net [[lindex [output_iterms [[lindex $port_loads 0] getInst]] 0] getNet]
            }
        }
        register - macro - clock_gate {
            set net [output_net [find_iterm [find_inst $instance] $pin]]
        }
        default {
            error "eco patch: unknown input kind $kind"
        }
    }
    dict set net_of $name $net
}
puts "eco patch: [dict size $net_of] nets taken from the base"

# Make the patch's nets and cells
foreach name $patch_nets {
    dict set net_of $name [odb::dbNet_create $block $name]
    touch [dict get $net_of $name]
}
proc add_cell {name master_name pins} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco patch: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master [db_name $name]]
    foreach {pin net} $pins {
        [find_iterm $inst $pin] connect [dict get $::net_of $net]
    }
    lappend ::added $inst
    return $inst
}
foreach entry $patch_cells {
    lassign $entry name master pins
    add_cell $name $master $pins
}

# Add the new registers as scan flip-flops, as the scan swap does
set new_registers {}
foreach entry $patch_registers {
    lassign $entry name register master pins references
    set scan 1
    foreach pattern $scan_skip {
        if {[string match $pattern $name]} {
            set scan 0
        }
    }
    if {$scan} {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
            error "eco patch: new register $register is a $master, which has no scan flip-flop"
        }
        set master SDFHx${size}_ASAP7_75t_$vt
    }
    lappend new_registers [list [add_cell $name $master $pins] $register $scan $references]
}
puts "eco patch: [llength $patch_cells] cells and [llength $patch_registers] registers added"

# Move the changed sinks onto the patch's nets
# An output port keeps its port and hold buffers: the pin that moves is the input of the first
# buffer of the chain that serves the port alone.
set cut {}
foreach entry $patch_outputs {
    lassign $entry name kind object instance pin
    set net [dict get $net_of $name]
    switch $kind {
        port {
            set bterm [$block findBTerm $object]
            set target $bterm
            set driver_net [$bterm getNet]
            while {$driver_net ne "NULL" && [llength [loads $driver_net]] == 1} {
                set driver {}
                foreach iterm [$driver_net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![is_buffer $driver]} {
                    break
                }
                set target [$driver findITerm A]
                set driver_net [$target getNet]
            }
            if {$target eq $bterm} {
                touch [$bterm getNet]
                dict set cut [[$bterm getNet] getName] 1
                $bterm disconnect
                $bterm connect $net
                touch $net
                continue
            }
        }
        register - macro - clock_gate {
            set target [find_iterm [find_inst $instance] $pin]
        }
        default {
            error "eco patch: unknown output kind $kind"
        }
    }
    if {[$target getNet] ne "NULL"} {
        dict set cut [[$target getNet] getName] 1
    }
    move_pin $target $net
}
puts "eco patch: [llength $patch_outputs] base pins moved onto the patch"

# Cut the inputs of the registers that the new RTL lacks
foreach entry $patch_removed_registers {
    lassign $entry register instance
    foreach iterm [[find_inst $instance] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            dict set cut [[$iterm getNet] getName] 1
            touch [$iterm getNet]
            $iterm disconnect
        }
    }
}

# Sweep the gates that no longer reach a load, repair and port buffers included
proc sweep {names} {
    set block [ord::get_db_block]
    set swept 0
    while {[llength $names]} {
        set next {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [loads $net]]} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master getType] eq "BLOCK" || [$master isSequential]} {
                    continue
                }
                set live 0
                foreach output [output_iterms $inst] {
                    if {[$output getNet] ne "NULL" && [llength [loads [$output getNet]]]} {
                        set live 1
                    }
                }
                if {$live} {
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [[$input getNet] getName]
                        touch [$input getNet]
                    }
                }
                lappend ::removed [list [$inst getName] [$master getName] \
                    "gate whose outputs reach no load after the patch"]
                odb::dbInst_destroy $inst
                incr swept
            }
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset ::touched $name
                odb::dbNet_destroy $net
            }
        }
        set names [lsort -unique $next]
    }
    return $swept
}
set swept [sweep [dict keys $cut]]

# Remove the registers that the new RTL lacks
# Its scan chain closes over it: what its output still drives, the chain alone by now, takes
# the chain net that reached its scan input.
set cut {}
foreach entry $patch_removed_registers {
    lassign $entry register instance
    set inst [find_inst $instance]
    set output [lindex [output_iterms $inst] 0]
    set scan_in [$inst findITerm SI]
    if {$output ne "" && [$output getNet] ne "NULL"} {
        set output_net [$output getNet]
        foreach load [loads $output_net] {
            set chain [expr {[string match *BTerm* $load] ? [string match scan_out* [$load getName]]
                             : [[$load getMTerm] getName] eq "SI" || ([passes_chain [$load getInst]]
                               && [chain_reaches [[lindex [output_iterms [$load getInst]] 0] getNet]])}]
            if {!$chain || $scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
                error "eco patch: removed register $register still drives live logic on [$output_net getName]"
            }
            if {[string match *BTerm* $load]} {
                touch [$load getNet]
                $load disconnect
                $load connect [$scan_in getNet]
            } else {
                move_pin $load [$scan_in getNet]
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set cut [[$iterm getNet] getName] 1
            touch [$iterm getNet]
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName] "register that the new RTL lacks"]
    odb::dbInst_destroy $inst
}
incr swept [sweep [dict keys $cut]]
puts "eco patch: [llength $patch_removed_registers] registers removed, $swept dead gates swept"

# Place each new cell at the mean of its connections, settling over a few rounds
# Cells reached only through other new cells take their place from those in later rounds.
set position {}
proc known_place {inst} {
    if {[dict exists $::position [$inst getName]]} {
        return [dict get $::position [$inst getName]]
    }
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
        lassign [$inst getLocation] x y
        return [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
    }
    return {}
}
proc mean_place {inst fanout_limit} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            set place [known_place [$other getInst]]
            if {$place ne ""} {
                incr sum_x [lindex $place 0]
                incr sum_y [lindex $place 1]
                incr count
            }
        }
    }
    return [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : ""}]
}
# Nets of more than 32 pins, such as resets, would pull every cell to their centre
for {set round 0} {$round < 12} {incr round} {
    foreach inst $added {
        set place [mean_place $inst 32]
        if {$place eq ""} {
            set place [mean_place $inst 1000000]
        }
        if {$place ne ""} {
            dict set position [$inst getName] $place
        }
    }
}
set core [$block getCoreArea]
foreach inst $added {
    if {![dict exists $position [$inst getName]]} {
        error "eco patch: [$inst getName] has no placed connection"
    }
    lassign [dict get $position [$inst getName]] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Clock each new register from the leaf net of the nearest base register of its module and
# clock, and take scan enable from that register's branch of the tree
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
foreach entry $new_registers {
    lassign $entry inst register scan references
    set nearest ""
    foreach reference $references {
        set other [find_inst $reference]
        if {$nearest eq "" || [distance $inst $other] < [distance $inst $nearest]} {
            set nearest $other
        }
    }
    set clock_net [[find_iterm $nearest CLK] getNet]
    [find_iterm $inst CLK] connect $clock_net
    touch $clock_net
    if {$scan} {
        set enable_net [[find_iterm $nearest SE] getNet]
        [find_iterm $inst SE] connect $enable_net
        touch $enable_net
    }
    puts "eco patch: $register clocked on [$clock_net getName], as [$nearest getName]"
}

# Scan flip-flops and the clock that reaches each in func
proc domain {inst} {
    set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]]
    if {[llength $clocks] != 1} {
        error "eco patch: [$inst getName] is clocked by {$clocks}, not by one clock"
    }
    return [lindex $clocks 0]
}
set stitched {}
foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend stitched $inst
    }
}

# Stitch each new scan flip-flop in after the nearest one of its own clock domain
# It takes its scan input from that flip-flop's output, and hands on to the pin that led on to
# the rest of the chain; buffers that serve the chain alone stay behind it.
foreach entry $new_registers {
    lassign $entry inst register scan references
    if {!$scan} {
        puts "eco patch: $register is left off the chains, as the scan swap leaves its name"
        continue
    }
    set clock [domain $inst]
    set nearest ""
    foreach other $stitched {
        if {[domain $other] eq $clock && ($nearest eq "" || [distance $inst $other] < [distance $inst $nearest])} {
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        error "eco patch: no chain of $clock for $register"
    }
    set hops [chain_hops [output_net [find_iterm $nearest QN]]]
    set split 0
    for {set index [expr {[llength $hops] - 1}]} {$index > 0} {incr index -1} {
        if {[llength [loads [lindex $hops $index 0]]] != 1} {
            set split $index
            break
        }
    }
    lassign [lindex $hops $split] from_net onward
    set output [output_net [find_iterm $inst QN]]
    if {[string match *BTerm* $onward]} {
        touch [$onward getNet]
        $onward disconnect
        $onward connect $output
    } else {
        move_pin $onward $output
    }
    [find_iterm $inst SI] connect $from_net
    touch $from_net
    lappend stitched $inst
    puts "eco patch: $register stitched in after [$nearest getName] on $clock"
}

# Trace every chain from its scan_in to its scan_out, and write it as the scan stitch does
set report [open $::env(RESULT).scan_chains w]
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set port_loads [loads $net]
    if {[llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]} {
        set net [[lindex [output_iterms [[lindex $port_loads 0] getInst]] 0] getNet]
    }
    set length 0
    set clocks {}
    set names {}
    while 1 {
        set stage [lindex [lindex [chain_hops $net] end] 1]
        if {[string match *BTerm* $stage]} {
            if {[$stage getName] ne "scan_out\[$index\]"} {
                error "eco patch: chain $index ends at [$stage getName]"
            }
            break
        }
        set inst [$stage getInst]
        lappend names $inst
        dict set clocks [domain $inst] 1
        incr length
        set net [[find_iterm $inst QN] getNet]
    }
    if {[dict size $clocks] != 1} {
        error "eco patch: chain $index mixes the clocks [dict keys $clocks]"
    }
    foreach inst $names {
        puts $report "$index [dict keys $clocks] [$inst getName]"
    }
    puts "scan: chain $index on [dict keys $clocks], $length flip-flops"
}
close $report

# Write the database, the lists of added and removed cells and of the nets whose pins changed
set handle [open $::env(RESULT).removed w]
foreach entry $removed {
    puts $handle [join $entry \t]
}
close $handle
set handle [open $::env(RESULT).added w]
foreach inst $added {
    puts $handle "[$inst getName]\t[[$inst getMaster] getName]"
}
close $handle
set handle [open $::env(RESULT).touched_nets w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $handle $name
    }
}
close $handle
puts "eco patch: size [llength $added] cells added, [llength $removed] removed,\
      [dict size $touched] nets touched"
write_db $::env(RESULT).odb

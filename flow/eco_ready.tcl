# Ready outputs gated by the core reset, as a metal-only change

source [file join [file dirname [info script]] read_design.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir [file dirname $::env(RESULT)]

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver {net} {
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} {
        error "eco: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc inverting {master} {
    return [string match INV* [$master getName]]
}

# Edit a dont_touch cell or net, and set dont_touch again afterwards
set lifted {}
proc lift {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::lifted $object
    }
}

# Every net whose pins change is routed again, and nothing else
set touched {}
proc touch {net} {
    if {$net ni $::touched} {
        lappend ::touched $net
    }
}

# Find the second stage of the core reset synchronizer
set stage [lindex [lmap inst [$block getInsts] {
    expr {[string match u_core_rst_sync.stage2* [$inst getName]] ? $inst : [continue]}
}] 0]
if {$stage eq ""} {
    error "eco: no second stage of u_core_rst_sync"
}
set stage_pin [lindex [lmap iterm [$stage getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
set stage_net [$stage_pin getNet]
set stage_inverted [string match QN [[$stage_pin getMTerm] getName]]
puts "eco: second stage [$stage getName] ([[$stage getMaster] getName]), output [[$stage_pin getMTerm] getName] on net [$stage_net getName]"

# Walk back from each ready port through its buffer and inverters to its register
set ports {
    mac_ready   u_ingress.u_splitter.mac_ready*
    grant_ready u_ingress.u_sched.grant_ready*
}
set edits {}
foreach {port register_pattern} $ports {
    set bterm [$block findBTerm $port]
    set buffer_out [driver [$bterm getNet]]
    set buffer [$buffer_out getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "eco: $port is driven by [$buffer getName] ([[$buffer getMaster] getName]), not a port buffer"
    }
    set buffer_in [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set inversions 0
    set net [$buffer_in getNet]
    set source [driver $net]
    while {[inverting [[$source getInst] getMaster]]} {
        incr inversions
        set net [[lindex [lmap iterm [[$source getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
        set source [driver $net]
    }
    set register [$source getInst]
    if {![string match $register_pattern [$register getName]]} {
        error "eco: $port traces back to [$register getName], not $register_pattern"
    }
    set register_inverted [string match QN [[$source getMTerm] getName]]
    if {($inversions + $register_inverted) % 2} {
        error "eco: $port is the complement of [$register getName]"
    }
    puts "eco: $port: buffer [$buffer getName], register [$register getName], register output\
          [[$source getMTerm] getName] on net [$net getName], $inversions inverters to the buffer"
    dict set edits $port [dict create buffer $buffer buffer_in $buffer_in register $register \
        register_net $net register_inverted $register_inverted]
}

# Choose the gate that forms the AND
# Both inputs inverted: a NOR2 of the two is the AND. Both true: an AO22 with its second pair
# left tied low.
set used_groups {}
proc gate_tag {register_inverted} {
    if {$register_inverted && $::stage_inverted} {
        return nor2
    } elseif {!$register_inverted && !$::stage_inverted} {
        return ao22
    }
    error "eco: the register and the second stage differ in polarity"
}

# A group is complete while every cell's inputs are on its tie net and no output has a load
# The flip-flop's clock comes from a trunk leaf, not from the tie net.
proc group_complete {prefix} {
    set tie_net [$::block findNet ${prefix}_low]
    foreach {tag master} $::spare_cells {
        set inst [$::block findInst ${prefix}_$tag]
        if {$inst eq "NULL"} {
            return 0
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && $net ne $tie_net} {
                return 0
            }
            if {[$iterm isOutputSignal] && $tag ne "tie" && $net ne "NULL" && [$net getITermCount] > 1} {
                return 0
            }
        }
    }
    return 1
}

set groups [lsort -unique [lmap inst [$block getInsts] {
    expr {[regexp {^(spare_g\d+)_tie$} [$inst getName] -> prefix] ? $prefix : [continue]}
}]]
puts "eco: [llength $groups] spare groups"

foreach port [dict keys $edits] {
    set edit [dict get $edits $port]
    set tag [gate_tag [dict get $edit register_inverted]]
    set register_at [centre [dict get $edit register]]
    set buffer_at [centre [dict get $edit buffer]]
    set best ""
    foreach prefix $groups {
        if {$prefix in $used_groups || ![group_complete $prefix]} {
            continue
        }
        set gate [$block findInst ${prefix}_$tag]
        set at [centre $gate]
        set cost [list [expr {[distance $register_at $at] + [distance $at $buffer_at]}] [distance $at $buffer_at]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
            ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
            set best [list {*}$cost $prefix $gate]
        }
    }
    if {$best eq ""} {
        error "eco: no complete spare group with a free $tag for $port"
    }
    lassign $best cost to_buffer prefix gate
    lappend used_groups $prefix
    dict set edits $port gate $gate
    dict set edits $port group $prefix
    puts "eco: $port: gate [$gate getName] ([[$gate getMaster] getName]) in group $prefix,\
          [um $cost] um from register to buffer through it, [um $to_buffer] um from the buffer"
}

# Buffer the second stage's branch to the gates with spare buffers
# The synchronizer stands by the reset pin on the south edge, about 165 um from the ready gates.
# Driven by its own flip-flop, the branch had a 434 ps slew, over the library's limit. Spare
# buffers every $repeater_reach um keep every slew under 190 ps for the same latency; shorter
# hops only added the RVT buffers' own delay.
set repeater_reach 90.0
set gate_points [lmap port [dict keys $edits] { centre [dict get $edits $port gate] }]
set target [list [expr {([lindex $gate_points 0 0] + [lindex $gate_points 1 0]) / 2}] \
    [expr {([lindex $gate_points 0 1] + [lindex $gate_points 1 1]) / 2}]]
set origin [centre $stage]
set span [distance $origin $target]
set repeaters [expr {max(1, int(ceil(double($span) / ($repeater_reach * $dbu))))}]
set chain {}
for {set step 0} {$step < $repeaters} {incr step} {
    set fraction [expr {double($step) / $repeaters}]
    set point [list [expr {round([lindex $origin 0] + $fraction * ([lindex $target 0] - [lindex $origin 0]))}] \
        [expr {round([lindex $origin 1] + $fraction * ([lindex $target 1] - [lindex $origin 1]))}]]
    set best ""
    foreach prefix $groups {
        if {$prefix in $used_groups || ![group_complete $prefix]} {
            continue
        }
        set buffer [$block findInst ${prefix}_buf]
        set gap [distance $point [centre $buffer]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $prefix $buffer]
        }
    }
    if {$best eq ""} {
        error "eco: no complete spare group with a free buffer near ([um [lindex $point 0]], [um [lindex $point 1]])"
    }
    lassign $best gap prefix buffer
    lappend used_groups $prefix
    lappend chain [list $buffer $prefix]
    puts "eco: branch buffer [expr {$step + 1}] of $repeaters: [$buffer getName] in group $prefix,\
          [um $gap] um from its point on the way"
}
puts "eco: second stage to gates [um $span] um, [llength $chain] buffers"

# Keep a row of the used list for each spare cell that the ECO connects
set used [open $::env(RESULT).spares_used.tsv w]
puts $used "# Spare cells used by the ECO of the ready outputs, written by flow/eco_ready.tcl"
puts $used "instance\tcell\tfunction\tconnections"
proc record {cell function} {
    set connections {}
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend connections "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $::used "[$cell getName]\t[[$cell getMaster] getName]\t$function\t[join $connections { }]"
    puts "eco: [$cell getName] ([[$cell getMaster] getName]) [join $connections { }]"
}

# Chain the buffers from the second stage's net
touch $stage_net
set branch_net $stage_net
set link 0
foreach entry $chain {
    lassign $entry buffer prefix
    set tie_net [$block findNet ${prefix}_low]
    lift $buffer
    lift $tie_net
    touch $tie_net
    set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set output [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    $input disconnect
    $input connect $branch_net
    set branch_net [odb::dbNet_create $block eco_core_released_[incr link]]
    touch $branch_net
    $output connect $branch_net
    record $buffer "buffer $link of [llength $chain] on the branch of [$stage getName] to the ready gates"
}

# Connect each gate between its register and its port buffer
foreach port [dict keys $edits] {
    set edit [dict get $edits $port]
    set gate [dict get $edit gate]
    set tie_net [$block findNet [dict get $edit group]_low]
    set old_net [[dict get $edit buffer_in] getNet]
    lift $gate
    lift $tie_net
    touch $tie_net
    touch $old_net
    touch [dict get $edit register_net]

    set new_net [odb::dbNet_create $block eco_$port]
    touch $new_net
    set inputs [lmap iterm [$gate getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set output [lindex [lmap iterm [$gate getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    # Take the first pair, and leave an AO22's second pair on the tie net
    set first [lindex $inputs 0]
    set second [lindex $inputs 1]
    $first disconnect
    $first connect [dict get $edit register_net]
    $second disconnect
    $second connect $branch_net
    $output connect $new_net
    [dict get $edit buffer_in] disconnect
    [dict get $edit buffer_in] connect $new_net
    record $gate "$port gate: AND of [[dict get $edit register] getName] and [$stage getName]"
    puts "eco: $port: port buffer [[dict get $edit buffer] getName] now on [$new_net getName]"
}
close $used

# Move metal revision bit 0 to its TIEHI
set high [$block findInst {u_ahb_regs.g_metal_revision[0].u_tie.u_high}]
set low [$block findInst {u_ahb_regs.g_metal_revision[0].u_tie.u_low}]
set value [$block findNet {u_ahb_regs.g_metal_revision[0].u_tie.value}]
if {$high eq "NULL" || $low eq "NULL" || $value eq "NULL"} {
    error "eco: revision bit 0's tie pair or its net is missing"
}
set high_out [lindex [lmap iterm [$high getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
set low_out [lindex [lmap iterm [$low getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
if {[$low_out getNet] ne $value} {
    error "eco: revision bit 0's net is not driven by its TIELO"
}
set spare_net [$high_out getNet]
foreach object [list $high $low $value $spare_net] {
    lift $object
}
touch $value
touch $spare_net
$high_out disconnect
$low_out disconnect
$high_out connect $value
$low_out connect $spare_net
puts "eco: revision bit 0: [$value getName] now driven by [$high getName], [$spare_net getName] by [$low getName]"

foreach object $lifted {
    $object setDoNotTouch 1
}

# Take the touched nets' wires off, for the routing stage to route them again
puts "eco: [llength $touched] nets to route again: [join [lmap net $touched { $net getName }] {, }]"
set routed [open $::env(RESULT).nets_touched w]
foreach net $touched {
    puts $routed [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $routed

# List what is dont_touch, since the DEF that the routing stage joins does not carry it
set kept [open $::env(RESULT).dont_touch w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $kept "instance [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $kept "net [$net getName]"
    }
}
close $kept

write_db $::env(RESULT).odb
write_def $::env(RESULT).def

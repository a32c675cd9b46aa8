# Floorplan and scan check of the placed layout

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
foreach name {DEF SDC_FUNC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check_floorplan: cannot run, $name is not given or not readable"
        exit 2
    }
}
source $flow_dir/config.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_def $::env(DEF)
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0
proc result {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}
proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# Outline: 3:2, long sides north and south
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - 1.5) <= 0.015}] \
    "outline: core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f $aspect] (3:2, long sides north and south)"

# Utilization of standard cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_text "utilization: [format %.1f [expr {100 * $utilization}]]% of the core (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2)"
# Judge the utilization on the placed layout only, since the final one holds fill and decap
if {[info exists ::env(FINAL_LAYOUT)] && $::env(FINAL_LAYOUT)} {
    puts "NOTE  $utilization_text, fill included, not judged on the final layout"
} else {
    result [expr {abs($utilization - $core_utilization) <= 0.02}] \
        "$utilization_text, target [expr {round(100 * $core_utilization)}]% within 2 points"
}

# Keep-outs: no standard cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
result [expr {$intruders == 0}] "keep-outs: $intruders cells within $macro_halo um of a macro"

# Pin sides by interface
set die [$block getDieArea]
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return $best
}
set pin_sides {
    west  {mac_* grant_*}
    east  {lane0_* lane1_* pma_clk pma_rst_n}
    south {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp
           core_clk core_rst_n test_clk test_mode scan_en scan_in* scan_out*}
}
set misplaced 0
set counted 0
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name [$bterm getName]
    set expected ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected eq ""} {
        continue
    }
    incr counted
    set actual [side_of $bterm]
    if {$actual ne $expected} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "      $name is on the $actual edge, not the $expected"
        }
    }
}
result [expr {$misplaced == 0 && $counted == $ports}] \
    "pin sides: $misplaced of $counted interface pins off their edge, $ports signal ports in all"

# Macro orientation: each pin edge faces the cells that drive the macro
# The drivers of write data, addresses and enables are the logic that the floorplan sets
# beside a macro; read data may fan out further. Nets shared by several macros are left out.
foreach macro $macros {
    set box [$macro getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x 0.0
    set pins 0
    set logic_x 0.0
    set cells 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set shared 0
        foreach other [$net getITerms] {
            if {[$other getInst] ne $macro && [[[$other getInst] getMaster] isBlock]} {
                set shared 1
            }
        }
        lassign [$iterm getAvgXY] found x y
        if {$shared || !$found} {
            continue
        }
        set pin_x [expr {$pin_x + $x}]
        incr pins
        if {[$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lassign [[$other getInst] getLocation] x y
                set logic_x [expr {$logic_x + $x}]
                incr cells
            }
        }
    }
    if {!$pins || !$cells} {
        result 0 "macro [$macro getName]: no pins or drivers of its own"
        continue
    }
    set pin_side [expr {$pin_x / $pins < $centre_x ? -1 : 1}]
    set logic_side [expr {$logic_x / $cells - $centre_x}]
    result [expr {$pin_side * $logic_side > 0}] \
        "macro [$macro getName] [$macro getOrient]: pins on its [expr {$pin_side < 0 ? "west" : "east"}] edge,\
         its $cells drivers [format %+.1f [um $logic_side]] um east of its centre"
}

# Staging pairs: against the north and south edges, pin edges facing each other
set staging {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram7_64x256"} {
        lappend staging $macro
    }
}
foreach edge {north south} {
    set pair {}
    foreach macro $staging {
        set box [$macro getBBox]
        if {($edge eq "north" && [$core yMax] - [$box yMax] < $dbu) ||
            ($edge eq "south" && [$box yMin] - [$core yMin] < $dbu)} {
            lappend pair [list [$box xMin] [$macro getOrient] [$macro getName]]
        }
    }
    set pair [lsort -integer -index 0 $pair]
    set faced [expr {[llength $pair] == 2}]
    if {$faced} {
        # The western macro needs its pins east (MY or R180), the eastern one west (R0 or MX)
        set faced [expr {[lindex $pair 0 1] in {MY R180} && [lindex $pair 1 1] in {R0 MX}}]
    }
    result $faced "staging at the $edge edge: [lmap entry $pair { lindex $entry 2 }] facing a shared channel"
}

# Scan chains: 16, each from scan_in[i] to scan_out[i] within one clock domain
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}
proc clock_of {inst} {
    set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]]
    return $clocks
}

set chained 0
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        result 0 "chain $index: scan_in\[$index\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set domain ""
    set length 0
    set fault ""
    while {$fault eq ""} {
        set scan_loads {}
        set ends {}
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[string match scan_out* [$load getName]]} {
                    lappend ends [$load getName]
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend scan_loads $load
            }
        }
        if {[llength $ends] && ![llength $scan_loads]} {
            if {$ends ne [list "scan_out\[$index\]"]} {
                set fault "ends on $ends"
            }
            break
        }
        if {[llength $scan_loads] != 1 || [llength $ends]} {
            set fault "[llength $scan_loads] scan inputs and {$ends} follow after $length flip-flops"
            break
        }
        set inst [[lindex $scan_loads 0] getInst]
        set name [$inst getName]
        foreach pattern $scan_skip {
            if {[string match $pattern $name]} {
                set fault "holds $name, which stays off the chains"
            }
        }
        set clocks [clock_of $inst]
        if {[llength $clocks] != 1} {
            set fault "$name is clocked by {$clocks}"
        } elseif {$domain eq ""} {
            set domain [lindex $clocks 0]
        } elseif {$domain ne [lindex $clocks 0]} {
            set fault "$name is on [lindex $clocks 0], the chain on $domain"
        }
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set fault "$name drives nothing"
        }
    }
    set chained [expr {$chained + $length}]
    dict lappend lengths $domain $length
    result [expr {$fault eq ""}] "chain $index: $length flip-flops on $domain[expr {$fault eq "" ? "" : ", $fault"}]"
}
set scan_cells 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_cells
    }
}
result [expr {$chained == $scan_cells}] "chains: $chained of $scan_cells scan flip-flops stitched"
dict for {domain counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    result [expr {$spread <= 1}] "chains on $domain: lengths $counts, balanced within one flip-flop"
}

# Spare cells used by an ECO
# SPARES_USED lists them with their connections, one tab-separated row each under a header.
set used [dict create]
set spares_used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
if {$spares_used ne ""} {
    if {![file readable $spares_used]} {
        puts "check_floorplan: cannot run, SPARES_USED $spares_used is not readable"
        exit 2
    }
    set handle [open $spares_used]
    set header ""
    set unread {}
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line "\t"]
        if {$header eq ""} {
            set header $fields
            if {$header ne {instance cell function connections}} {
                lappend unread "line $number is not the header instance, cell, function, connections"
            }
            continue
        }
        if {[llength $fields] != 4} {
            lappend unread "line $number has [llength $fields] fields, not 4"
            continue
        }
        lassign $fields name cell function connections
        set pins [dict create]
        foreach pair [split [string trim $connections] " "] {
            if {$pair eq ""} {
                continue
            }
            if {![regexp {^([^=]+)=(.+)$} $pair -> pin net] || [dict exists $pins $pin]} {
                lappend unread "line $number: cannot read the connection '$pair' of $name"
                continue
            }
            dict set pins $pin [string map {\\ {}} $net]
        }
        if {[dict exists $used $name]} {
            lappend unread "line $number lists $name again"
        }
        dict set used $name [list $cell $pins]
    }
    close $handle
    foreach fault [lrange $unread 0 4] {
        puts "      $fault"
    }
    result [expr {[llength $unread] == 0 && $header ne "" && [dict size $used] > 0}] \
        "spare list: [dict size $used] used spares in $spares_used, [llength $unread] lines unread"
}

# Spare groups: complete, fixed, tied and unloaded
set spare_tags {}
foreach {tag master} $spare_cells {
    dict set spare_tags $tag $master
}
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_(\w+)$} [$inst getName] -> prefix tag]} {
        dict lappend members $prefix [list $tag $inst]
    }
}
set groups {}
set used_groups {}
set broken 0
dict for {prefix entries} $members {
    set faults {}
    set found {}
    set in_use 0
    set x0 ""
    set x1 ""
    foreach entry $entries {
        lassign $entry tag inst
        lappend found $tag
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
        if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Leave a listed spare to the used-spare check below
        if {[dict exists $used [$inst getName]]} {
            set in_use 1
            continue
        }
        if {![dict exists $spare_tags $tag] || [dict get $spare_tags $tag] ne $master} {
            lappend faults "$tag is $master"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$tag is [$inst getPlacementStatus]"
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {[$mterm getName] eq "CLK"} {
                if {$net eq "NULL"} {
                    lappend faults "$tag has no clock"
                }
            } elseif {[$iterm isOutputSignal] && ![string match TIE* $master]} {
                if {$net ne "NULL"} {
                    lappend faults "$tag drives $net_name"
                }
            } elseif {$net_name ne "${prefix}_low"} {
                lappend faults "$tag/[$mterm getName] is on '$net_name', not ${prefix}_low"
            }
        }
    }
    foreach tag [dict keys $spare_tags] {
        if {$tag ni $found} {
            lappend faults "no $tag"
        }
    }
    if {[llength $faults]} {
        incr broken
        if {$broken <= 5} {
            puts "      spare group $prefix is incomplete: [join $faults {, }]"
        }
    } elseif {$in_use} {
        lappend used_groups [list [expr {($x0 + $x1) / 2}] $y]
    } else {
        lappend groups [list [expr {($x0 + $x1) / 2}] $y]
    }
}
if {$spares_used eq ""} {
    result [expr {$broken == 0 && [llength $groups] > 0}] \
        "spare groups: [llength $groups] complete, $broken incomplete"
} else {
    result [expr {$broken == 0 && [llength $groups] > 0}] \
        "spare groups: [llength $groups] complete, [llength $used_groups] with used spares, $broken incomplete"
}

# Used spares: each one a spare in its group, FIXED, on exactly its listed nets
# A pin left on its group's tie net, a clock pin on its clock and an open output need no entry.
set misused 0
dict for {name entry} $used {
    lassign $entry cell pins
    set faults {}
    set inst [$block findInst $name]
    if {![regexp {^(spare_g\d+)_(\w+)$} $name -> prefix tag] || ![dict exists $spare_tags $tag]} {
        lappend faults "is not a spare"
    } elseif {$inst eq "NULL"} {
        lappend faults "does not exist"
    } else {
        set master [[$inst getMaster] getName]
        if {$master ne $cell || $master ne [dict get $spare_tags $tag]} {
            lappend faults "is $master, listed as $cell"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "is [$inst getPlacementStatus], not FIXED"
        }
        foreach pin [dict keys $pins] {
            if {[$inst findITerm $pin] eq "NULL"} {
                lappend faults "has no pin $pin"
            }
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [string map {\\ {}} [$net getName]]}]
            if {[dict exists $pins $pin]} {
                if {$net_name ne [dict get $pins $pin]} {
                    lappend faults "$pin is on '$net_name', listed on [dict get $pins $pin]"
                }
            } elseif {$net_name eq "" || ($pin eq "CLK" && [$net getSigType] eq "CLOCK")} {
                continue
            } elseif {$net_name ne "${prefix}_low" || ([$iterm isOutputSignal] && ![string match TIE* $master])} {
                lappend faults "$pin is on $net_name, which the list does not give"
            }
        }
    }
    if {[llength $faults]} {
        incr misused
        if {$misused <= 5} {
            puts "      used spare $name [join $faults {, }]"
        }
    }
}
if {$spares_used ne ""} {
    result [expr {$misused == 0}] \
        "spares used: [dict size $used] listed, $misused not a FIXED spare on its listed nets"
}

# Distance from every standard cell to the nearest group, and to the nearest complete one
# The limit holds for the layout as placed, with the used groups counted. An ECO only thins the
# groups out, so the distance to a complete group after it is reported and not judged.
set farthest -1
set farthest_cell ""
set farthest_complete -1
set farthest_complete_cell ""
set placed_groups [concat $groups $used_groups]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_g* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_complete ""
    foreach group $groups {
        set distance [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
        if {$nearest_complete eq "" || $distance < $nearest_complete} {
            set nearest_complete $distance
        }
    }
    set nearest $nearest_complete
    foreach group $used_groups {
        set distance [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne "" && $nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
    if {$nearest_complete ne "" && $nearest_complete > $farthest_complete} {
        set farthest_complete $nearest_complete
        set farthest_complete_cell [$inst getName]
    }
}
if {$spares_used eq ""} {
    result [expr {$farthest >= 0 && [um $farthest] <= $spare_reach}] \
        "spare reach: farthest cell $farthest_cell, [format %.2f [um $farthest]] um from a complete group (at most $spare_reach um)"
} else {
    result [expr {$farthest >= 0 && [um $farthest] <= $spare_reach}] \
        "spare reach: farthest cell $farthest_cell, [format %.2f [um $farthest]] um from a group as placed (at most $spare_reach um)"
    if {$farthest_complete < 0} {
        result 0 "spare reach after the ECO: no complete group left"
    } else {
        puts "NOTE  spare reach after the ECO: farthest cell $farthest_complete_cell,\
              [format %.2f [um $farthest_complete]] um from a complete group (the $spare_reach um limit is the base layout's)"
    }
}

# Metal revision pairs: each tie beside the other of its pair, both fixed
set pairs 0
set apart 0
foreach inst [$block getInsts] {
    if {![string match $revision_pattern [$inst getName]] || ![string match *u_low [$inst getName]]} {
        continue
    }
    incr pairs
    set high [$block findInst [string range [$inst getName] 0 end-5]u_high]
    if {$high eq "NULL"} {
        incr apart
        puts "      [$inst getName] has no TIEHI beside it"
        continue
    }
    set low_box [$inst getBBox]
    set high_box [$high getBBox]
    set gap [expr {abs(([$low_box xMin] + [$low_box xMax]) - ([$high_box xMin] + [$high_box xMax])) / 2 +
                   abs([$low_box yMin] - [$high_box yMin])}]
    if {[um $gap] > 1.0 || [$inst getPlacementStatus] ne "FIRM" || [$high getPlacementStatus] ne "FIRM"} {
        incr apart
        puts "      [$inst getName]: pair [format %.2f [um $gap]] um apart, [$inst getPlacementStatus] and [$high getPlacementStatus]"
    }
}
result [expr {$pairs == 4 && $apart == 0}] "revision pairs: $pairs pairs, $apart not side by side and fixed"

# Routing layers: signals on M1 to M7
proc top_layer {range} {
    return [string range [lindex [split $range -] end] 1 end]
}
result [expr {[top_layer $signal_layers] <= 7 && [top_layer $clock_layers] <= 7}] \
    "routing layers: signals $signal_layers, clocks $clock_layers, none above M7"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[regexp {^M(\d+)$} $layer -> level] && $level > 7} {
                incr high_pins
            }
        }
    }
}
result [expr {$high_pins == 0}] "signal pins: $high_pins above M7"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"

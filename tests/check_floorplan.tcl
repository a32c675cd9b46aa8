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
set broken 0
dict for {prefix entries} $members {
    set faults {}
    set found {}
    set x0 ""
    set x1 ""
    foreach entry $entries {
        lassign $entry tag inst
        lappend found $tag
        set master [[$inst getMaster] getName]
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
        set box [$inst getBBox]
        if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
        if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
    } else {
        lappend groups [list [expr {($x0 + $x1) / 2}] $y]
    }
}
result [expr {$broken == 0 && [llength $groups] > 0}] \
    "spare groups: [llength $groups] complete, $broken incomplete"

# Distance from every standard cell to the nearest complete group
set farthest -1
set farthest_cell ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_g* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach group $groups {
        set distance [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne "" && $nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
}
result [expr {$farthest >= 0 && [um $farthest] <= $spare_reach}] \
    "spare reach: farthest cell $farthest_cell, [format %.2f [um $farthest]] um from a complete group (at most $spare_reach um)"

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

# Spare cell groups

# Groups go in after the scan swap and before global placement, FIXED on free row space. Each
# group is one row segment holding the cells of $spare_cells side by side, every input tied to
# the group's tie cell and no output connected. The flip-flop's clock is joined at placement,
# to the trunk of the registers around it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Masters and the width of a group
set group_width 0
set group_masters {}
foreach {tag master_name} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    lappend group_masters $tag $master
    incr group_width [$master getWidth]
}

# Find the rows, and the space that the taps and end caps already take
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Keep clear of the strip in front of each macro's pin edge
# The strip is the box of the macro's signal pins grown by $spare_pin_strip, where the pins'
# hold buffers and the wires into them crowd.
set strips {}
set strip [expr {round($spare_pin_strip * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set x0 [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 3 }]]
    lappend strips [list [expr {$x0 - $strip}] [expr {$y0 - $strip}] [expr {$x1 + $strip}] [expr {$y1 + $strip}]]
}

# Free spans of a row, in site steps from its start
proc free_spans {entry} {
    global taken strips
    lassign $entry row x0 y0 x1 y1 step
    if {[dict exists $taken $y0]} {
        set blocked [dict get $taken $y0]
    } else {
        set blocked {}
    }
    foreach box $strips {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y1 && $by1 > $y0} {
            lappend blocked [list $bx0 $bx1]
        }
    }
    set spans {}
    set start $x0
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span bx0 bx1
        if {$bx0 > $start} {
            lappend spans [list $start [expr {min($bx0, $x1)}]]
        }
        set start [expr {max($start, $bx1)}]
    }
    if {$start < $x1} {
        lappend spans [list $start $x1]
    }
    return $spans
}

# Nearest free slot for a group centred on (x, y), as {distance row x}, within $reach
proc nearest_slot {x y reach} {
    global rows group_width
    set best {}
    foreach entry $rows {
        lassign $entry row x0 y0 x1 y1 step
        set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
        if {$dy > $reach} {
            continue
        }
        foreach span [free_spans $entry] {
            lassign $span lo hi
            # Snap the span's ends onto the row's sites
            set lo [expr {$x0 + (($lo - $x0 + $step - 1) / $step) * $step}]
            set hi [expr {$x0 + (($hi - $x0) / $step) * $step}]
            if {$hi - $lo < $group_width} {
                continue
            }
            set left [expr {$x - $group_width / 2}]
            set left [expr {$x0 + round(double($left - $x0) / $step) * $step}]
            set left [expr {max($lo, min($left, $hi - $group_width))}]
            set distance [expr {abs($left + $group_width / 2 - $x) + $dy}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $entry $left]
            }
        }
    }
    return $best
}

# Place one group at a slot, FIXED, its inputs tied to its own tie cell
set groups {}
proc place_group {slot} {
    global block group_masters groups taken
    lassign $slot distance entry left
    lassign $entry row x0 y0 x1 y1 step
    set index [llength $groups]
    set prefix [format spare_g%03d $index]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set x $left
    set cells {}
    foreach {tag master} $group_masters {
        set inst [odb::dbInst_create $block $master ${prefix}_$tag]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y0
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] eq "CLK"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {[string match TIE* [$master getName]]} {
                    $iterm connect $tie_net
                }
            } else {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
        incr x [$master getWidth]
    }
    dict lappend taken $y0 [list $left $x]
    lappend groups [list [expr {($left + $x) / 2}] [expr {($y0 + $y1) / 2}] $prefix]
}

# Stand the groups on a staggered grid, each row of the grid shifted by half a pitch
set pitch [expr {round($spare_pitch * $dbu)}]
set shift_reach [expr {round($spare_shift * $dbu)}]
set grid_points 0
set grid_row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set offset [expr {($grid_row % 2) * $pitch / 2}]
    for {set x [expr {[$core xMin] + $pitch / 4 + $offset}]} {$x < [$core xMax]} {incr x $pitch} {
        incr grid_points
        set slot [nearest_slot $x $y $shift_reach]
        if {$slot ne ""} {
            place_group $slot
        }
    }
    incr grid_row
}
puts "spares: [llength $groups] groups on $grid_points grid points, pitch $spare_pitch um"

# Sample every row, and add a group at the sample farthest from any group, until each
# sample lies within the reach
set samples {}
set sample_step [expr {round($spare_sample * $dbu)}]
foreach entry $rows {
    lassign $entry row x0 y0 x1 y1 step
    for {set x [expr {$x0 + $sample_step / 2}]} {$x < $x1} {incr x $sample_step} {
        lappend samples [list $x [expr {($y0 + $y1) / 2}]]
    }
}
proc nearest_group {x y} {
    global groups
    set best ""
    foreach group $groups {
        lassign $group gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}
set reach [expr {round(($spare_reach - $spare_margin) * $dbu)}]
set distances [lmap sample $samples { nearest_group {*}$sample }]
set added 0
while 1 {
    set worst -1
    set worst_index -1
    set index 0
    foreach distance $distances {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $reach} {
        break
    }
    lassign [lindex $samples $worst_index] x y
    set slot [nearest_slot $x $y $reach]
    if {$slot eq ""} {
        error "spares: no free slot within [expr {$reach / double($dbu)}] um of the row point\
               [format {%.2f %.2f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
    }
    place_group $slot
    incr added
    lassign [lindex $groups end] gx gy
    set distances [lmap sample $samples distance $distances {
        expr {min($distance, abs($gx - [lindex $sample 0]) + abs($gy - [lindex $sample 1]))}
    }]
}
puts "spares: $added groups added where the grid left rows beyond\
      [expr {$spare_reach - $spare_margin}] um, [llength $groups] groups in all,\
      farthest row point [format %.2f [expr {$worst / double($dbu)}]] um from a group"

# Keep the gates and tie nets as placed and wired
# The flip-flops stay free of dont_touch until the clock tree is built, since the tree builder
# must join their clock pins to its leaves.
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![string match DFF* [$master getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match $spare_pattern [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: [llength $groups] groups of [expr {[llength $spare_cells] / 2}] cells,\
      [format %.1f $spare_area] um2"

# Floorplan

source [file join [file dirname [info script]] read_design.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Size the core
# Scan flip-flops are larger than plain ones, so the projected area counts them as swapped.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set scan [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set cell_area [expr {$cell_area + [$scan getWidth] * [$scan getHeight] / double($dbu * $dbu)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set needed [expr {($cell_area * (1 + $placement_allowance) + $macro_area) / $core_utilization}]
set derived_height [expr {sqrt($needed / $core_aspect)}]
puts "floorplan: cells [format %.1f $cell_area] um2 with scan, macros [format %.1f $macro_area] um2"
puts "floorplan: core for [expr {round($core_utilization * 100)}]% with the allowance would be\
      [format %.1f [expr {$derived_height * $core_aspect}]] x [format %.1f $derived_height] um"
if {$core_width eq "" || $core_height eq ""} {
    set core_height $derived_height
    set core_width [expr {$core_height * $core_aspect}]
}
puts "floorplan: core $core_width x $core_height um,\
      [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]% before taps"

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Core box after snapping to the rows
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Macros by master, in name order
proc macros_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set staging [macros_of $block fakeram7_64x256]
set accumulators [macros_of $block fakeregfile_64x64]
set table [macros_of $block fakeram7_256x32]
if {[llength $staging] != 4 || [llength $accumulators] != 4 || [llength $table] != 1} {
    error "floorplan: expected 4 staging, 4 accumulator and 1 table macros,\
           found [llength $staging], [llength $accumulators], [llength $table]"
}
set staging_master [[ord::get_db] findMaster fakeram7_64x256]
set staging_width [expr {[$staging_master getWidth] / double($dbu)}]
set staging_height [expr {[$staging_master getHeight] / double($dbu)}]
set accumulator_master [[ord::get_db] findMaster fakeregfile_64x64]
set accumulator_width [expr {[$accumulator_master getWidth] / double($dbu)}]
set accumulator_height [expr {[$accumulator_master getHeight] / double($dbu)}]
set table_master [[ord::get_db] findMaster fakeram7_256x32]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]

# Place the staging macros
# The pins are on the west edge in R0: MY turns them east, and MX or R180 mirror a macro to
# the south edge, so each pair faces its write and read multiplexers.
set west_x [expr {$core_x0 + $staging_west * $core_width}]
set east_x [expr {$west_x + $staging_width + $staging_channel}]
# Ask one M4 pitch lower at the north edge, since the macro snaps up onto the tracks
set north_y [expr {$core_y1 - $staging_height - 0.048}]
place_macro -macro_name [lindex $staging 0] -location [list $west_x $north_y] -orientation MY
place_macro -macro_name [lindex $staging 1] -location [list $east_x $north_y] -orientation R0
place_macro -macro_name [lindex $staging 2] -location [list $west_x $core_y0] -orientation R180
place_macro -macro_name [lindex $staging 3] -location [list $east_x $core_y0] -orientation MX

# Place the accumulators in the centre band, centred under the staging channel
# Their read-modify-write logic and the framers that read the rows lie east of them, so
# each faces east (MY) into a channel of its own.
set band_x [expr {$west_x + $staging_width + $staging_channel / 2.0}]
set band_width [expr {4 * $accumulator_width + 3 * $accumulator_channel}]
set x [expr {$band_x - $band_width / 2.0}]
set y [expr {($core_y0 + $core_y1 - $accumulator_height) / 2.0}]
foreach name $accumulators {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    set x [expr {$x + $accumulator_width + $accumulator_channel}]
}

# Place the shift table east of the staging macros, its pins facing the encoder
set x [expr {$east_x + $staging_width + $table_gap}]
set y [expr {($core_y0 + $core_y1 - $table_height) / 2.0}]
place_macro -macro_name $table -location [list $x $y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Rows around the macros, and taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins from the pin table
# Every signal pin takes the layer and box of release 1.1's final layout, so that the abstract
# stays that release's. The stage stops on a port that the table lacks or holds twice, on a port
# order that differs, and on placed pins whose rows do not give the table's recorded sum.
proc pin_table_stop {message} {
    puts "PIN TABLE STOP: $message"
    exit 1
}
if {![info exists ::env(PIN_TABLE)] || ![file readable $::env(PIN_TABLE)]} {
    pin_table_stop "no pin table (PIN_TABLE)"
}
set channel [open $::env(PIN_TABLE)]
set table_rows {}
set table_sum ""
set table_units ""
foreach line [split [read $channel] \n] {
    if {[regexp {^# pins_sha256 ([0-9a-f]{64})$} $line -> table_sum]} {
        continue
    }
    if {[regexp {^# units (\d+)$} $line -> table_units]} {
        continue
    }
    if {$line eq "" || [string match "#*" $line] || [string match "index\t*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is integer -strict [lindex $fields 0]]} {
        pin_table_stop "unread line '$line'"
    }
    lappend table_rows $fields
}
close $channel
if {$table_sum eq "" || $table_units ne $dbu || [llength $table_rows] == 0} {
    pin_table_stop "the table has no sum, no rows, or units other than $dbu"
}
set signal_bterms {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_bterms $bterm
    }
}
if {[llength $signal_bterms] != [llength $table_rows]} {
    pin_table_stop "[llength $signal_bterms] signal ports in the netlist, [llength $table_rows] in the table"
}
set tech [ord::get_db_tech]
foreach bterm $signal_bterms row $table_rows {
    lassign $row index name layer_name xl yl xh yh
    if {[$bterm getName] ne $name} {
        pin_table_stop "port $index is [$bterm getName] in the netlist and $name in the table"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        pin_table_stop "pin $name: no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $xl $yl $xh $yh
    $bpin setPlacementStatus PLACED
}

# Read the placed pins back as the table's rows, and compare their sum
set placed_rows {}
set index 0
foreach bterm $signal_bterms {
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        pin_table_stop "port [$bterm getName] has not one pin of one box"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    lappend placed_rows [join [list $index [$bterm getName] [[$box getTechLayer] getName] \
                                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    incr index
}
set rows_file [file join [file dirname $::env(RESULT)] pins.tsv]
file mkdir [file dirname $rows_file]
set channel [open $rows_file w]
puts -nonewline $channel [join [concat $placed_rows {{}}] \n]
close $channel
set placed_sum [lindex [exec sha256sum $rows_file] 0]
if {$placed_sum ne $table_sum} {
    pin_table_stop "the placed pins' sum $placed_sum differs from the table's $table_sum"
}
puts "floorplan: [llength $placed_rows] pins placed from $::env(PIN_TABLE), sum $placed_sum"

# Scan flip-flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Spare cell groups, after the swap so that it leaves them plain
source [file join [file dirname [info script]] spares.tcl]

# Core reset synchronizer
# Both stages stand in the box spanned by the reset pin and the ready ports, where they add no
# wire to the path on which core_rst_n clears the ready outputs, at the box's corner nearest the
# core's centre, so that the third stage and the reset tree behind it stay close. The
# specification derives the place.
proc pin_centre {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: no port $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set corners [lmap name [concat $reset_sync_pin $reset_sync_ports] { pin_centre $block $name }]
set box_x0 [tcl::mathfunc::min {*}[lmap corner $corners { lindex $corner 0 }]]
set box_x1 [tcl::mathfunc::max {*}[lmap corner $corners { lindex $corner 0 }]]
set box_y0 [tcl::mathfunc::min {*}[lmap corner $corners { lindex $corner 1 }]]
set box_y1 [tcl::mathfunc::min {*}[lmap name $reset_sync_ports { lindex [pin_centre $block $name] 1 }]]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set target_x [expr {min(max($centre_x, $box_x0), $box_x1)}]
set target_y [expr {min(max($centre_y, $box_y0), $box_y1)}]

# Find the stages, second stage first
set sync_stages {}
foreach inst [$block getInsts] {
    if {[string match $reset_sync_pattern [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
        lappend sync_stages $inst
    }
}
set sync_stages [lsort -command {apply {{a b} { string compare [$b getName] [$a getName] }}} $sync_stages]
if {[llength $sync_stages] != 2} {
    error "floorplan: [llength $sync_stages] stages match $reset_sync_pattern, not 2"
}
set sync_width 0
foreach inst $sync_stages {
    incr sync_width [[$inst getMaster] getWidth]
}

# Take the free row span nearest the target
set best ""
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dy [expr {abs([$row_box yMin] - $target_y)}]
    if {$dy > 10 * $dbu || [$row_box xMin] > $target_x + 20 * $dbu || [$row_box xMax] < $target_x - 20 * $dbu} {
        continue
    }
    set step [$row getSpacing]
    set blocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
            lappend blocked [list [$box xMin] [$box xMax]]
        }
    }
    set origin [$row_box xMin]
    set first [expr {$origin + (($target_x - $sync_width / 2 - $origin) / $step) * $step}]
    for {set offset 0} {$offset < 20 * $dbu} {incr offset $step} {
        set free 0
        foreach x [list [expr {$first - $offset}] [expr {$first + $offset}]] {
            if {$x < $origin || $x + $sync_width > [$row_box xMax]} {
                continue
            }
            set free 1
            foreach span $blocked {
                if {[lindex $span 0] < $x + $sync_width && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set cost [expr {abs($x + $sync_width / 2 - $target_x) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x [$row_box yMin] [$row getOrient]]
                }
                break
            }
        }
        if {$free} {
            break
        }
    }
}
if {$best eq ""} {
    error "floorplan: no free row span for the reset synchronizer near the target"
}

# Place the second stage at the span's start, the first beside it, and keep both there
lassign $best cost x y orient
foreach inst $sync_stages {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr x [[$inst getMaster] getWidth]
}
puts [format "floorplan: reset synchronizer target %.1f %.1f um, box %.1f-%.1f x %.1f-%.1f um, %.1f um off" \
          [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}] [expr {double($box_x0) / $dbu}] \
          [expr {double($box_x1) / $dbu}] [expr {double($box_y0) / $dbu}] [expr {double($box_y1) / $dbu}] \
          [expr {double($cost) / $dbu}]]

# Keep the metal revision ties and the nets to the read logic as synthesis wrote them
foreach inst [$block getInsts] {
    if {[string match $revision_pattern [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match $revision_net_pattern [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

file mkdir [file dirname $::env(RESULT)]
write_db $::env(RESULT).odb
write_def $::env(RESULT).def

# Routing of the ready-output ECO's nets, every other wire held

# The router rips up and reroutes neighbours, clock trunks too, wherever a new wire needs room,
# and takes no wire type as fixed. So this session turns the wires of every other net into
# special wiring, which it only routes around, routes the touched nets, and writes them for the
# next step to splice into the patched layout. It starts from the DEF, since the database
# crashes on this conversion.
source [file join [file dirname [info script]] read_design.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]

set touched {}
set names [open $::env(TOUCHED)]
foreach name [split [string trim [read $names]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    lappend touched $net
}
close $names

# Hold every other net's wires as special wiring
set held 0
set shapes 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    if {$net in $touched || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco route: $held nets held as special wiring, $shapes shapes"

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
detailed_route -output_drc [file dirname $::env(RESULT)]/eco_route_drc.rpt -verbose 1
puts "checks: wiring faults [wiring_faults]"
write_def $::env(RESULT).def

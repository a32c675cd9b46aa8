# Patched layout with the ECO's routed nets, as a database

source [file join [file dirname [info script]] read_design.tcl]
read_def $::env(DEF)
set block [ord::get_db_block]
file mkdir [file dirname $::env(RESULT)]

# Set dont_touch again where the patched database had it
set kept [open $::env(DONT_TOUCH)]
set count 0
foreach line [split [string trim [read $kept]] "\n"] {
    lassign $line kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "eco join: no $kind $name"
    }
    $object setDoNotTouch 1
    incr count
}
close $kept
puts "eco join: $count cells and nets dont_touch again"

source $platform_dir/setRC.tcl
check_placement -verbose
puts "checks: wiring faults [wiring_faults]"
write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v

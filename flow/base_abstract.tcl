# Abstract of the ECO's base

source [file join [file dirname [info script]] config.tcl]
read_db $::env(DATABASE)

# Write it as the hand-off views do, so that its sum compares with release 1.0's view
file mkdir [file dirname $::env(LEF)]
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "base: wrote $::env(LEF)"

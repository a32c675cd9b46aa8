# Libraries and design

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] entry_bounds.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}

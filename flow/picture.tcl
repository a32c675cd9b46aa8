# Pictures of a layout

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Show cells, macros, pins and clock wires, without the power grid, signal wires and tracks
set options {}
foreach {control value} {
    "Nets/Power" false "Nets/Ground" false "Nets/Signal" false "Tracks/Pref" false "Tracks/Non Pref" false
} {
    lappend options -display_option [list $control $value]
}

# Show the estimated routing demand over the cells instead, where a congestion map is asked for
if {[info exists ::env(HEATMAP)] && $::env(HEATMAP) ne ""} {
    foreach {control value} {
        "Heat Maps/Estimated Congestion (RUDY)" true "Nets/Clock" false
    } {
        lappend options -display_option [list $control $value]
    }
}

file mkdir [file dirname $::env(IMAGE)]
save_image -width 900 {*}$options $::env(IMAGE)

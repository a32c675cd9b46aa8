# utx at-speed capture mode

set sdc_mode capture
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.tcl
source $sdc_dir/test.tcl
source $sdc_dir/derates.tcl
source $sdc_dir/ports.tcl
source $sdc_dir/crossings.tcl

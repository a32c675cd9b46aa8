# Utilization and threshold mix

# Utilization counts standard cells, taps and macros over the core, without fill and
# decoupling cells, as sign-off's placement check does. The SLVT share counts instances of
# logic and clock cells, without taps, fill and decoupling cells.

source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    error "cell mix: the database has no core area"
}

set counted_area 0.0
set logic 0
set slvt 0
set by_flavour [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match DECAP* $name] || [string match FILLER* $name]} {
        continue
    }
    set counted_area [expr {$counted_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        error "cell mix: cannot tell the threshold flavour of $name"
    }
    dict incr by_flavour $flavour
    incr logic
}
if {$logic == 0} {
    error "cell mix: the database has no standard cells"
}

set utilization [expr {100.0 * $counted_area / $core_area}]
set slvt_share [expr {100.0 * [dict get $by_flavour SL] / $logic}]
puts "cell mix: $::env(DATABASE)"
puts "cell mix: core [format %.1f $core_area] um2, cells, taps and macros [format %.1f $counted_area] um2,\
      utilization [format %.2f $utilization]%"
puts "cell mix: $logic logic and clock instances, RVT [dict get $by_flavour R], LVT [dict get $by_flavour L],\
      SLVT [dict get $by_flavour SL] ([format %.2f $slvt_share]%)"

# Judge the share of SLVT, and the utilization where the database is the one the core is sized from
set failures {}
if {$slvt_share > 25.0} {
    lappend failures "SLVT share [format %.2f $slvt_share]% over 25%"
}
if {$::env(UTILIZATION_TARGET) ne ""} {
    if {abs($utilization - $::env(UTILIZATION_TARGET)) > 1.0} {
        lappend failures "utilization [format %.2f $utilization]% more than 1 point from $::env(UTILIZATION_TARGET)%"
    }
}
if {[llength $failures]} {
    puts "CELL MIX FAIL: [join $failures {, }]"
    exit 1
}
puts "CELL MIX PASS"

# Placement

source [file join [file dirname [info script]] read_design.tcl]

read_db $::env(FLOORPLAN).odb
read_sdc $::env(SDC_FUNC)
set_entry_bounds
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# Estimate clock wires on M5, which the clock tree will use, in place of the platform's mean
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

file mkdir [file dirname $::env(RESULT)]

# Place once, to stitch the chains by location
global_placement -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]

# Clock each spare flip-flop from the core trunk of the scan flip-flop nearest to it
# A metal-only change that uses the spare then finds the core clock of the logic around it. Its
# data input stays tied, so it times nothing.
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }] eq [list $spare_clock]} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y [[$inst findITerm CLK] getNet]]
    }
}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach register $registers {
        lassign $register rx ry net
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set clock_net $net
        }
    }
    [$inst findITerm CLK] connect $clock_net
    incr spare_flops
}
puts "spares: $spare_flops spare flip-flops clocked from the nearest of [llength $registers] registers on $spare_clock"

# Buffer the ports, scan_out now among them
buffer_ports -inputs -outputs

# Buffer scan_en, which the port buffering leaves out because case analysis holds it in func;
# repair then builds its tree to every scan flip-flop from this buffer
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_port
set_dont_touch [get_nets scan_en]

# Keep repair off test_clk, which is a clock only in shift; the clock tree stage builds its line
set_dont_touch [get_nets test_clk]

# Place again with the chains and timing
# The timing-driven passes buffer and size at overflows of 0.3 and 0.18 to weight the nets, and
# keep none of it: repair_design buffers once, on the cells' final places. Kept, those passes
# left 302 um2 of buffers sized for wires of the half-spread placement.
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0
write_db $::env(RESULT).global.odb

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
report_entry_bounds repaired

# Set each metal revision pair side by side, where synthesis's read logic pulled the tie
# that drives the bit, and keep both there
foreach inst [$block getInsts] {
    if {[string match $revision_pattern [$inst getName]] && [string match *u_high [$inst getName]]} {
        set low [$block findInst [string range [$inst getName] 0 end-6]u_low]
        lassign [$low getLocation] x y
        $inst setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
    }
}

detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    if {[string match $revision_pattern [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
estimate_parasitics -placement
report_entry_bounds placed

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
write_verilog $::env(RESULT).v

# Layout settings by stage

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeram7_256x32}
set macro_lefs [lmap macro $macro_masters { file join $platform_dir lef $macro.lef }]
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
        lappend slow_libs [file join $platform_dir lib NLDM asap7sc7p5t_[subst $group]]
    }
}
set macro_libs [lmap macro $macro_masters { file join $platform_dir lib NLDM $macro.lib }]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set signal_layers M2-M7
set clock_layers M5-M7

# Floorplan
# The core is 3:2 with the long sides north and south. Without a width and height the
# floorplan sizes it from the netlist, its scan flip-flops and an allowance for taps, port
# buffers and repair; the figures here come from the placed trial netlist.
set core_utilization 0.54
set core_aspect 1.5
set core_width 211.4
set core_height 140.9
set placement_allowance 0.05
set core_margin 1.35
set macro_halo 2.0
set tap_distance 25

# Macros, placed from the data flow
# Staging pairs stand against the north and south edges, their pin edges facing a shared
# channel. The accumulators stand in a row in the centre band under that channel, and the
# shift table east of the staging macros. Channels of 14 um or more keep their rows tapped.
set staging_west 0.30
set staging_channel 24.0
set accumulator_channel 16.0
set table_gap 14.4

# Pins by interface
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_width 0.018
set rail_pitch 0.54
# The M5 straps stand at 2.7 um, so that each register file's 19 M4 supply stripes meet
# three or four straps of each net; at 5.4 um the accumulators dropped 3.5%
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# The M8 and M9 mesh carries the whole current from the SoC's bumps, so its straps stand at half
# the pitch of the first run, which dropped 5%. M7 straps join M6 to M8, since a stacked via
# from M5 to M8 leaves an M6 landing as tall as the M8 strap, over M6's largest width of 640 nm.
set strap_m7 {-width 0.544 -spacing 0.576 -pitch 10.8 -offset 1.0}
set mesh_m8 {-width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0}
set mesh_m9 {-width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0}

# Core reset synchronizer: its first two stages, placed by the floorplan. The third stage, which
# drives the core's reset tree, is left to placement.
set reset_sync_pattern u_core_rst_sync.stage\[12\]*
set reset_sync_pin core_rst_n
set reset_sync_ports {mac_ready grant_ready}

# Scan
set scan_chains 16
set scan_skip {*u_occ_* *_rst_*sync* *stage1* spare_*}

# Spare cells
# Each group holds the mix below in small RVT drives, tied low by its own tie cell. The groups
# stand on a staggered grid over the rows, channels between macros included, so that every
# cell lies within $spare_reach of a complete group. The specification derives the mix.
set spare_pattern spare_*
set spare_cells {
    tie   TIELOx1_ASAP7_75t_R
    dff   DFFHQNx1_ASAP7_75t_R
    inv0  INVx1_ASAP7_75t_R
    inv1  INVx1_ASAP7_75t_R
    inv2  INVx1_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    xor2  XOR2x2_ASAP7_75t_R
    xnor2 XNOR2x2_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
}
set spare_pitch 22.0
set spare_shift 5.0
set spare_reach 20.0
set spare_margin 1.0
set spare_sample 1.0
set spare_pin_strip 6.0
set spare_clock core_clk_occ

# Metal revision ties, kept side by side near the register block
set revision_pattern {u_ahb_regs.g_metal_revision*.u_tie.u_*}
set revision_net_pattern {u_ahb_regs.g_metal_revision*.u_tie.value}

# Placement and repair
set place_density 0.62
set setup_margin 0
set dont_use_cells {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDFL*_ASAP7_75t_* ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Ready outputs' reset entry
# Clear arcs stay off in every repair session, so repair sees the path on which core_rst_n
# clears the ready outputs only through two func bounds: the reset pin to the second stage's
# clear pin, and the second stage's clock through each gate to its port. The second bound
# counts the stage's clock-to-QN arc where the path has its clear arc, about 10 ps longer, so
# together they hold the path near 380 ps against its 447.7 ps. A bound that ends on a port
# is taken less the port's output delay, which the second bound adds back.
set entry_pin_bound 170
set entry_port_bound 200
set entry_output_delay 380

# Timing scenes of the clock tree and routing stages
set timing_modes {func shift capture}
set constraints_dir [file join [file dirname [info script]] .. constraints]

# Clock tree
# Clock cells are SLVT, because the 350 ps insertion budget leaves the tree 210 ps after the
# controller. Each controller stands at the centre of its domain's sinks.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set test_clock_buffer BUFx12f_ASAP7_75t_SL
set clock_controller_swaps {
    AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL
    ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_SL
    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL
}
set clock_max_skew 40
set clock_trunk_rule {-width {M5:M7 *2} -spacing {M5:M7 *2}}
set hold_margin 10
set cts_setup_margin 10

# Repair behind the tree with RVT and LVT cells alone
# Left free, the first sizing pass behind the tree took about 3,600 cells to SLVT for slacks
# of about -20 ps, and their leakage put standard-cell power at SS over its limit. The tree
# keeps its SLVT cells, and placement's repair keeps its own.
set repair_dont_use {*_ASAP7_75t_SL}

# Routing
set route_setup_margin 5
set routed_setup_margin 0
# Each threshold flavour has its own fill, so the rows take all three
set fill_cells {
    DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
}

# Router hooks: commands and options of the router's own
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

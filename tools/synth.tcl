# Synthesis of utx

# Inputs from tools.mk
set top        $env(DESIGN_TOP)
set sources    $env(SYNTH_SOURCES)
set sdc_file   $env(SYNTH_SDC)
set out_dir    $env(SYNTH_DIR)
set libs       $env(SYNTH_LIBS)
set macro_libs $env(SYNTH_MACRO_LIBS)
set parameters [expr {[info exists env(SYNTH_PARAMETERS)] ? $env(SYNTH_PARAMETERS) : ""}]
file mkdir $out_dir

set_thread_count $env(THREADS)

# Cell libraries, slow corner, then the macros
# The first library fixes the time unit (ps), and the macros' views are in ns.
read_liberty {*}$libs
read_liberty {*}$macro_libs
read_lef $env(TECH_LEF)
read_lef {*}$env(SYNTH_LEFS)

# Cells left out
# DFFHQx4 has no scan twin, the scan cells and clock gates are placed by the flow or by hand,
# and the platform bars the fractional drive strengths to ease pin access.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    TAPCELL* FILLER* DECAP*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep registers by name for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$sources
link_design $top

# Keep the clock controllers' cells as written
set_dont_touch [get_cells -hierarchical *u_occ_*]

# Keep both ties of each metal revision bit and the net from the one that drives it, since a
# metal-only revision moves that net to the other tie
set_dont_touch [get_cells -hierarchical *g_metal_revision*.u_tie]
set_dont_touch [get_nets -hierarchical *g_metal_revision*.u_tie.value]

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results
report_cell_usage
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_checks -path_count 20 -group_path_count 20

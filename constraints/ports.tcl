# Ports

# Ports by interface
set mac_inputs   [get_ports {mac_valid mac_data[*] mac_time_load mac_time_value[*]}]
set grant_inputs [get_ports {grant_valid grant_channel grant_start[*] grant_length[*] grant_llid[*]}]
set core_outputs [get_ports {mac_ready mac_llid[*] grant_ready}]
set lane_outputs [get_ports {lane0_data[*] lane0_tx_en lane1_data[*] lane1_tx_en}]
set ahb_inputs   [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs  [get_ports {hrdata[*] hreadyout hresp}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

if {$sdc_mode ne "shift"} {
    # MAC and grant, west edge
    set outside [at_mean_arrival core_clk_occ]
    set_input_delay {*}$outside -max 380 [concat $mac_inputs $grant_inputs]
    set_input_delay {*}$outside -min 0 [concat $mac_inputs $grant_inputs]
    set_output_delay {*}$outside -max 380 $core_outputs
    set_output_delay {*}$outside -min 0 $core_outputs

    # Lanes, east edge
    set outside [at_mean_arrival pma_clk_occ]
    set_output_delay {*}$outside -max 680 $lane_outputs
    set_output_delay {*}$outside -min 0 $lane_outputs

    # AHB-Lite, south edge
    set outside [at_mean_arrival hclk_occ]
    set_input_delay {*}$outside -max 1600 $ahb_inputs
    set_input_delay {*}$outside -min 0 $ahb_inputs
    set_output_delay {*}$outside -max 1600 $ahb_outputs
    set_output_delay {*}$outside -min 0 $ahb_outputs
} else {
    # Every data port on the shift clock
    # In shift every register behind the three muxes is clocked by test_clk, so the functional
    # ports take the scan budget of 4 ns, counted from the core domain's registers.
    set outside [at_mean_arrival test_clk_core]
    set data_inputs [concat $mac_inputs $grant_inputs $ahb_inputs $scan_inputs]
    set data_outputs [concat $core_outputs $lane_outputs $ahb_outputs $scan_outputs]
    set_input_delay {*}$outside -max 4000 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 4000 $data_outputs
    set_output_delay {*}$outside -min 0 $data_outputs
}

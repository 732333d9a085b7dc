set core_period 1111
set fabric_period 1000
source [file join [file dirname [info script]] dedup_top_clocks.sdc]

# MODE
# Functional mode holds scan shift off and keeps the reset synchronizers in circuit.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

# Row lanes (clk_core)
set row_inputs [get_ports {row*_valid row*_cfg row*_key[*] row*_ptr[*]}]
set_input_delay {*}$core_edge -max 450 $row_inputs
set_input_delay {*}$core_edge -min 0 $row_inputs
set_output_delay {*}$core_edge -max 450 [get_ports row*_ready]
set_output_delay {*}$core_edge -min 0 [get_ports row*_ready]

# Fabric port (clk_fabric)
set_input_delay {*}$fabric_edge -max 500 [get_ports fab_ready]
set_input_delay {*}$fabric_edge -min 0 [get_ports fab_ready]
set_output_delay {*}$fabric_edge -max 500 [get_ports {fab_valid fab_data[*]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {fab_valid fab_data[*]}]

# Scan chains 0 to 8 (clk_core: the eight banks and the top's core flops)
# In functional mode the chip's test controller holds the scan pins from registers beside them,
# so they take 100 ps each way and not the row lanes' 450 ps. With scan_en at 0 the value reaches
# nothing that is used, and the bound only keeps the pins timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_edge -max 100 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 100 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# Scan chain 9 (clk_fabric: the top's fabric flops)
set_input_delay {*}$fabric_edge -max 100 [get_ports {scan_in[9]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$fabric_edge -max 100 [get_ports {scan_out[9]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[9]}]

# CROSSINGS AND RESETS
set core_reset_bound $core_period
set fabric_reset_bound $fabric_period
source [file join [file dirname [info script]] dedup_top_crossings.sdc]

# CLOCK
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# The flow sources the constraints again once the tree is built, with clock_tree_built set to 1,
# and sign-off reads them so. Before that the clock stays ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
# The top drives each pin from a lane select or a repeater in the spine, and each output sees
# about 50 um of M5/M6 and the first repeater. The drivers are left out when the Liberty views
# are written (timing_views set to 1), since write_timing_model adds a driver's delay to the arcs
# of its pin, which makes the clock late and the hold check at a data pin too easy.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk_core]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the bank's registers and is the top's own
# figure, measured on flat timing of the placed and clocked top: the shortest arrival at FF, less
# a few ps and rounded down to 5 ps, for -min, and the longest at SS, with 20 ps for the kit
# update's wire capacitance, for -max. The inputs are registered beside the pins, so the top may
# take most of the cycle, and the data inputs arrive 18 ps or more after the bank's mean clock,
# which saves the bank the input hold buffers that a zero minimum would put in.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# Spine to bank
set_input_delay {*}$core_edge -max 900 [get_ports {in_key[*] in_ptr[*] in_offset[*] in_level[*] in_partition[*]}]
set_input_delay {*}$core_edge -min 15 [get_ports {in_key[*] in_ptr[*]}]
set_input_delay {*}$core_edge -min 20 [get_ports {in_offset[*]}]
set_input_delay {*}$core_edge -min 25 [get_ports {in_level[*] in_partition[*]}]
set_input_delay {*}$core_edge -max 650 [get_ports in_valid]
set_input_delay {*}$core_edge -min 15 [get_ports in_valid]
set_input_delay {*}$core_edge -max 830 [get_ports {ctl_frozen[*]}]
set_input_delay {*}$core_edge -min 45 [get_ports {ctl_frozen[*]}]
set_input_delay {*}$core_edge -max 570 [get_ports ctl_drain]
set_input_delay {*}$core_edge -min 25 [get_ports ctl_drain]
set_input_delay {*}$core_edge -max 700 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 35 [get_ports rst_core_n]
set_input_delay {*}$core_edge -max 640 [get_ports {ctl_threshold[*] ctl_level[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {ctl_threshold[*] ctl_level[*]}]
set_input_delay {*}$core_edge -max 500 [get_ports out_credit]
set_input_delay {*}$core_edge -min 0 [get_ports out_credit]

# Bank to spine
set payload_outputs [get_ports {out_key[*] out_ptr[*] out_partition[*] out_level[*] out_kind[*]}]
set_output_delay {*}$core_edge -max 520 $payload_outputs
set_output_delay {*}$core_edge -min 0 $payload_outputs
set_output_delay {*}$core_edge -max 570 [get_ports out_valid]
set_output_delay {*}$core_edge -min 0 [get_ports out_valid]
set control_outputs [get_ports {in_credit ctl_freeze_request[*] ctl_idle ctl_frozen_echo[*] ctl_drain_done}]
set_output_delay {*}$core_edge -min 0 $control_outputs
set_output_delay {*}$core_edge -max 720 [get_ports ctl_idle]
set_output_delay {*}$core_edge -max 740 [get_ports in_credit]
set_output_delay {*}$core_edge -max 770 [get_ports {ctl_freeze_request[*]}]
set_output_delay {*}$core_edge -max 780 [get_ports ctl_drain_done]
set_output_delay {*}$core_edge -max 860 [get_ports {ctl_frozen_echo[*]}]

# Scan chain
set_input_delay {*}$core_edge -max 500 [get_ports scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in]
set_output_delay {*}$core_edge -max 500 [get_ports scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out]

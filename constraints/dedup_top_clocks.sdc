# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 10 [get_clocks clk_fabric]

# The flow sources the constraints again once the tree is built, with clock_tree_built set to 1,
# and sign-off reads them so. Before that the clocks stay ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take twice the derate. They are present
# only when the banks are read as netlists (flat timing).
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only]} {
  set_timing_derate -cell_delay -early 0.90 $typical_only
  set_timing_derate -cell_delay -late 1.10 $typical_only
}

# The banks' timing views carry the bank's own derates on their check arcs, and their
# clock-to-output arcs come from the bank's late analysis without derates, so the banks take the
# 5% late derate here once, as sign-off requires of every cell. Early analysis scales those arcs
# by 0.90: the 5% early derate times the bank's own ratio of early to late arrival at its
# outputs, which the lower pin capacitances of early analysis and the shorter paths set. On the
# routed bank of 50df869 that ratio was 0.952 to 0.965 at FF and 0.910 to 0.953 at SS (no
# derate, all 187 outputs), so 0.90 is at or below flat timing's early arrival at FF, where hold
# binds, and up to about 16 ps later than it at SS, where the bank-to-merge lines have over 30 ps
# of hold in flat timing. Where the banks are read as netlists (flat timing) they are
# hierarchical instances, and their cells take the derates above. OpenSTA gives is_hierarchical
# as 0 or 1, and a filter on false matches no instance.
set derated_views [get_cells -quiet -filter "ref_name == dedup_bank && is_hierarchical == 0" *]
if {[llength $derated_views]} {
  set_timing_derate -cell_delay -early 0.90 $derated_views
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fabric}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The banks' timing views carry no slew limit on their inputs, so the kit's 320 ps is set on the
# whole design. Without it, repair left the 200 um nets from the crossbar into the east banks
# without repeaters, at up to 936 ps on the bank pins after extraction.
set_max_transition 320 [current_design]

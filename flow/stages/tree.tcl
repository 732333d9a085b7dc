set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/clock.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

# The tree is built with the slow corner alone. With both corners loaded the builder finds no
# layout for its dummy loads (CTS-0118), and gated and free branches are then balanced without them.
load_stage 3_place SS
read_constraints [sdc_files func]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every switching port gets a buffer beside it. buffer_ports skips inputs under case analysis, so
# the scan enable and test mode are freed around it.
allow_vt {RVT}
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs
set_case_analysis 0 $test_ports

# CLOCK TREE
# The block's clock file builds the tree (build_clock_tree) from the cells it names, SLVT for
# speed. Clock gates are LVT, since the smallest SLVT drives are not allowed after the kit update,
# and the listed macros' clock pins are hung on the register tree once it stands.
allow_vt {RVT LVT SLVT}
clock_gates_to_lvt
set hooks [unhook_macro_clocks $clock_hung_macros]
build_clock_tree

# BALANCE
# The macros are hung once the gated branches and leaves are balanced, so that their leaves aim
# at the registers' arrival after balancing and not at that of the bare tree. A block that lists
# leaf sizes then takes each leaf, the macros' too, one drive step at a time towards its target.
# The top's tree sets that target (clock_leaf_target_ps) to the banks' window, and the bank's
# leaves aim at a percentile of their own arrivals.
set ::clock_tree_built 1
read_constraints [sdc_files func]
set leaf_target [expr {[info exists clock_leaf_target_ps] ? $clock_leaf_target_ps : ""}]
balance_gated_branches $clock_gate_buffer $clock_gate_tolerance_ps
balance_leaves $clock_gate_buffer $clock_leaf_tolerance_ps 0.9 $leaf_target
hang_macro_clocks $hooks
if {[info exists clock_leaf_sizes]} {
  balance_leaf_sizes $clock_leaf_sizes $clock_size_tolerance_ps $clock_size_percentile $leaf_target
  # Leaves still early at the smallest drive get a delay buffer, and the drives are set again.
  balance_leaves $clock_gate_buffer $clock_second_tolerance_ps 0.9 $leaf_target
  balance_leaf_sizes $clock_leaf_sizes $clock_size_tolerance_ps $clock_size_percentile $leaf_target
}

# SCAN ORDER
foreach chain $scan_chains {
  scan_restitch [lindex $chain 0]
}

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_clock_report $out/reports/4_1_tree_clock.rpt $clock_insertion_ps $clock_skew_ps
write_summary $out/reports/4_1_tree_summary.rpt 4_1_tree

write_db $out/4_1_tree.odb

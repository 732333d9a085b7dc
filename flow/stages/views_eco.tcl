set block $::env(BLOCK)
source flow/$block/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/timing_model.tcl
set corner $::env(CORNER)
set source_dir $::env(SOURCE_DIR)
set views $::env(VIEW_DIR)
file mkdir $views
set_thread_count $::env(NUM_THREADS)

# As for the frozen build: one corner per session, the constraints without driving cells, the
# clock propagated through the built tree and scan_en left free. The parasitics are the ECO
# build's own, extracted with the kit update's rules.
set ::timing_views 1
set ::clock_tree_built 1
read_db $source_dir/6_final.odb
read_derated_libs $corner
read_constraints [sdc_files func]
read_spef $source_dir/6_final.spef
unset_case_analysis [get_ports scan_en]

# TIMING VIEW
# The derates are in the Liberty copies, as for the frozen build's views (flow/stages/views.tcl).
# The check values are tables on the data pin's slew, as there.
unset_timing_derate
set_input_transition 65 [get_ports clk_core]
set slews {10 40 80 160 320}
set models {}
foreach slew $slews {
  set_input_transition $slew [all_inputs -no_clocks]
  lappend models $views/${block}_${corner}_$slew.lib
  write_timing_model -library_name ${block}_$corner -cell_name $block [lindex $models end]
}
# The delay arcs come from the kit's Liberty without derates (take_plain_delay_arcs), in a session
# of its own, so that the parent's 5% derates them once.
set plain $views/${block}_${corner}_plain.lib
set ratio [expr {$block eq "dedup_bank" && $corner eq "FF" ? "$plain.ratio" : ""}]
write_plain_model $block $corner $source_dir/6_final.odb $source_dir/6_final.spef $plain $ratio
if {$ratio ne ""} {
  check_early_scaling $ratio [file dirname $source_dir/6_final.odb]/reports/views_FF_early_scaling.rpt 0.95
}
take_plain_delay_arcs $plain [lindex $models [lsearch -exact $slews 80]]
join_slew_models $slews $models 80 $views/${block}_$corner.lib
file delete -force {*}$models $plain $plain.log $plain.ratio

# LAYOUT VIEW, NETLIST, PIN ORDER
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$block.lef
  write_verilog $views/$block.v
  write_pin_order $views/${block}_pin_order.rpt
}

set block $::env(BLOCK)
source flow/$block/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/timing_model.tcl
set corner $::env(CORNER)
set views $::env(BUILD)/views/$block
file mkdir $views
set_thread_count $::env(NUM_THREADS)

# One corner per session, since with several loaded every view takes the slow clock-to-output.
# The constraints are read without the clock pin's driving cell, which write_timing_model would
# add to every arc, and with the clock propagated through the built tree.
set ::timing_views 1
set ::clock_tree_built 1
read_db [build_dir]/6_final.odb
read_derated_libs $corner
read_constraints [sdc_files func]
read_spef [build_dir]/6_final.spef
# The scan enable is left free in the view, so that it keeps the arc from the clock to scan_out,
# whose end gate scan_en holds low in functional mode, and the top can time its chains in shift.
unset_case_analysis [get_ports scan_en]

# TIMING VIEW
# The block's 5% and 10% derates are in the Liberty copies, since write_timing_model drops
# set_timing_derate, so the constraints' own are removed. The setup arcs then take the late data
# and early clock inside the block and the hold arcs the reverse, as in flat timing. The
# clock-to-output arcs come from late analysis alone and are taken from a model written without
# derates (below), so that the parent derates them once, late by its 5% and early by the factor
# that its constraints give the bank instances (the early derate times the bank's own ratio of
# early to late output arrival). Wire delays inside the block are not derated, about 2 ps of the
# bank's clock insertion at SS.
unset_timing_derate

# The model's setup and hold arcs are single values at the port slews of the session. The bank's
# input buffers gain about 0.3 ps per ps of slew, and the top's crossbar lines reach its pins at
# 14 to 240 ps, so the model is written at each data slew below and its check values are joined
# into tables on the pin's slew. The clock pin takes 65 ps, the slew of the top's tree at the bank
# pins at SS, which adds about 12 ps through the bank's root buffer.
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
write_plain_model $block $corner [build_dir]/6_final.odb [build_dir]/6_final.spef $plain $ratio
if {$ratio ne ""} {
  check_early_scaling $ratio [file dirname [build_dir]/6_final.odb]/reports/views_FF_early_scaling.rpt 0.95
}
take_plain_delay_arcs $plain [lindex $models [lsearch -exact $slews 80]]
join_slew_models $slews $models 80 $views/${block}_$corner.lib
file delete -force {*}$models $plain $plain.log $plain.ratio

# LAYOUT VIEW, NETLIST, PARASITICS, PIN ORDER
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$block.lef
  write_verilog $views/$block.v
  file copy -force [build_dir]/6_final.spef $views/$block.spef
  file copy -force [build_dir]/6_final.sdc $views/$block.sdc
  write_pin_order [build_dir]/reports/pin_order.rpt
  file copy -force [build_dir]/reports/pin_order.rpt $views/${block}_pin_order.rpt
}

set block $::env(BLOCK)
source flow/$block/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]/abstract
file mkdir $out
set corner $::env(CORNER)

# TIMING VIEW
# One corner per session, from the constraints without the clock pin's driving cell, which
# write_timing_model would add to every arc. The bank after its global route gives the top the
# clock latency to balance against, with the block's own derates in the Liberty copies as in the
# final views. On placement estimates the bank's latency came out 26 ps short of its routed views
# (206.8 against 232.5 ps at SS), and a top balanced to it missed hold on the final views; the
# global route's wires come nearer.
set ::timing_views 1
set ::clock_tree_built 1
read_db [build_dir]/5_1_grt.odb
read_derated_libs $corner
read_constraints [sdc_files func]
# The Liberty copies carry the derates, so the constraints' own are removed.
unset_timing_derate
set_wire_parasitics
estimate_parasitics -global_routing
# The scan enable is left free in the view, so that it keeps the arc from the clock to scan_out,
# whose end gate scan_en holds low in functional mode, and the top can time its chains in shift.
unset_case_analysis [get_ports scan_en]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# LAYOUT VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

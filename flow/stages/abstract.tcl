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
# write_timing_model would add to every arc. The bank after its tree gives the top the clock
# latency to balance against, and the block's own derates are removed as in the final views.
set ::timing_views 1
set ::clock_tree_built 1
load_stage 4_cts $corner
read_constraints [sdc_files func]
set_wire_parasitics
estimate_parasitics -placement
unset_timing_derate
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# LAYOUT VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

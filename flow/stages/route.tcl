set block $::env(BLOCK)
source flow/$block/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

load_stage 5_1_grt {SS FF}
set ::clock_tree_built 1
read_constraints [sdc_files func]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left 1 -right 1

# DETAILED ROUTE
# ROUTE_END_ITERATION (make's variable) stops the router after that iteration and keeps its
# markers, for a run that must end in a given time. Without it the router runs to the end.
set route_args {}
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(ROUTE_END_ITERATION)
}
detailed_route -output_drc $out/reports/5_2_route_drc.rpt -output_maze $out/logs/5_2_maze.log \
  -drc_report_iter_step 1 -verbose 1 {*}$route_args
set antennas [check_antennas -report_file $out/reports/5_2_antennas.rpt]
set markers [route_markers $out/reports/5_2_route_drc.rpt]
if {![design_is_routed]} {
  error "nets are left unrouted"
}
set file [open $out/reports/5_route_summary.rpt w]
puts $file "route markers  $markers"
puts $file "antenna nets   $antennas"
close $file

write_db $out/5_route.odb

set block $::env(BLOCK)
source flow/$block/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

load_stage 4_cts {SS FF}
set ::clock_tree_built 1
read_constraints [sdc_files func]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left 1 -right 1

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error on any overflow left after its
# congestion iterations, so a routed database here has none.
global_route -congestion_report_file $out/reports/5_1_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# Each repair moves cells, so the changed nets are routed again incrementally.
estimate_parasitics -global_routing
allow_vt {RVT}
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_design.rpt
set_case_analysis 0 $test_ports

estimate_parasitics -global_routing
global_route -start_incremental
# Setup is repaired on the kit update's wire capacitance, which took 52 ps of setup from the
# first closed top, so that the signed-off design keeps that margin for the update's ECO. Hold is
# repaired on the current capacitance.
set_wire_parasitics {*}$kit_update_scale
estimate_parasitics -global_routing
set repair_args [expr {[info exists grt_repair_args] ? $grt_repair_args : {}}]
foreach step {{RVT} {RVT LVT} {RVT LVT SLVT}} {
  allow_vt $step
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 8 {*}$repair_args
}
set_wire_parasitics
estimate_parasitics -global_routing
unset_case_analysis $test_ports
allow_vt {RVT}
# Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67 in RVT), which the platform's
# ban on fractional drives keeps from the rest of the flow. At the top's row inputs one such cell
# replaced a string of up to four buffers, 3,391 hold buffers becoming 1,011 cells.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
mend_hold BUFx2_ASAP7_75t_R -global_routing
set_dont_use $delay_cells
set_case_analysis 0 $test_ports
detailed_placement
# On the top the incremental route stopped with GRT-0228 (an edge usage of 65533 against 3300),
# an overrun inside the router. The design is then routed again from the start.
if {[catch {global_route -end_incremental -congestion_report_file $out/reports/5_1_congestion_timing.rpt} message]} {
  puts "grt: incremental route stopped ($message), routing again from the start"
  global_route -congestion_report_file $out/reports/5_1_congestion_timing.rpt -verbose
}
check_placement -verbose

estimate_parasitics -global_routing
write_summary $out/reports/5_1_grt_summary.rpt 5_1_grt
write_corner_slack $out/reports/5_1_grt_summary.rpt
write_timing $out/reports/5_1_grt_timing.rpt 20

# ANTENNAS
# Diodes go in only where the technology has antenna rules and the block names a diode cell.
if {[check_antennas -report_file $out/reports/5_1_antennas.rpt] && $antenna_diode ne ""} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
  check_placement -verbose
}

write_db $out/5_1_grt.odb

set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/clock.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

load_stage 4_1_tree {SS FF}

# Port budgets count from the clock arrival at the port registers, which the constraints take from
# the built tree once clock_tree_built is set.
set ::clock_tree_built 1
read_constraints [sdc_files func]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -global -left 1 -right 1
estimate_parasitics -placement

# TIMING REPAIR
# Setup first, RVT then LVT then SLVT as at placement. Hold is repaired at both corners with the
# scan enable and test mode left free, so the scan shift paths (QN straight into the next SI) are
# repaired too. The margin covers the step from estimated to extracted parasitics and the flat
# timing of the top.
# Setup is repaired on the kit update's wire capacitance, which took 52 ps of setup from the
# first closed top, so that the signed-off design keeps that margin for the update's ECO. Hold is
# repaired on the current capacitance.
set_wire_parasitics {*}$kit_update_scale
estimate_parasitics -placement
foreach step {{RVT} {RVT LVT} {RVT LVT SLVT}} {
  allow_vt $step
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 8
}
set_wire_parasitics
estimate_parasitics -placement
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
allow_vt {RVT}
# Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67 in RVT), which the platform's
# ban on fractional drives keeps from the rest of the flow. At the top's row inputs one such cell
# replaced a string of up to four buffers, 3,391 hold buffers becoming 1,011 cells.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
mend_hold BUFx2_ASAP7_75t_R -placement [expr {[info exists hold_mend_margin] ? $hold_mend_margin : 0}]
set_dont_use $delay_cells
set_case_analysis 0 $test_ports

detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_summary $out/reports/4_cts_summary.rpt 4_cts
write_corner_slack $out/reports/4_cts_summary.rpt
write_timing $out/reports/4_cts_timing.rpt 20
write_clock_report $out/reports/4_cts_clock.rpt $clock_insertion_ps $clock_skew_ps

write_db $out/4_cts.odb

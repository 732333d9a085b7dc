set block $::env(BLOCK)
source flow/$block/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

load_stage 3_1_gpl SS
read_constraints [sdc_files func]
set_wire_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
write_summary $out/reports/3_1_gpl_summary.rpt 3_1_gpl

# DESIGN REPAIR
# The functional SDC holds scan_en and test_mode at 0, and repair leaves constant nets alone, so
# the scan enable to every flop would stay unbuffered. They are freed while the design is
# repaired and held again for timing repair.
allow_vt {RVT}
set test_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $test_ports

# TIMING REPAIR
# RVT first. LVT, then SLVT, are offered only to what RVT could not close, to keep the SLVT share
# low for the kit update.
foreach step {{RVT} {RVT LVT} {RVT LVT SLVT}} {
  allow_vt $step
  repair_timing -setup -repair_tns 100 -max_passes 8
  write_summary $out/reports/3_2_repair_[llength $step]vt.rpt "repair [join $step {, }]"
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_summary $out/reports/3_place_summary.rpt 3_place
write_timing $out/reports/3_place_timing.rpt 20
foreach {name pattern} $report_paths {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins]} {
    report_checks -path_delay max -from $pins -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/reports/3_place_path_$name.rpt
  }
}

write_db $out/3_place.odb
write_verilog $out/3_place.v

set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/clock.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

load_stage 5_route {SS FF}
set ::clock_tree_built 1
read_constraints [sdc_files func]

# FILL
# Every gap in the rows takes a filler cell, and the taps stay where the floorplan put them. A gap
# beside an LVT or SLVT cell needs a filler of that implant, so each filler of the block's list is
# taken in all three Vts.
set fillers {}
foreach master $fill_cells {
  foreach vt {R L SL} {
    lappend fillers [regsub {_(R|L|SL)$} $master _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supply_pins

# NAMES
# Verilog keeps nets and instances in one name space, and hold mending named a few nets like
# their buffers, so such a net is renamed.
set block_db [ord::get_db_block]
foreach net [$block_db getNets] {
  set name [$net getName]
  if {[$block_db findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "finish: net $name renamed ${name}_net"
  }
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc -no_timestamp $out/6_final.sdc

# PARASITICS
# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_final.spef
}

# REPORTS
write_summary $out/reports/6_final_summary.rpt 6_final
write_corner_slack $out/reports/6_final_summary.rpt
write_clock_report $out/reports/6_final_clock.rpt $clock_insertion_ps $clock_skew_ps
write_timing $out/reports/6_final_timing.rpt 20
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/reports/6_final_hold.rpt

set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/clock.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

# LEAF VT TRIM ON THE EXTRACTED TREE
# The last stage of a level's final database, after the timing ECO or routing check.
# The tree stage balances the leaves on wires estimated from placement, and routing spread them
# again: the bank's registers read 25 ps of spread at the tree stage and 47.7 ps on the routed
# bank (fourth attempt), with its earliest leaves already at the smallest drive. Here each leaf
# that is early on the extraction takes a slower Vt of its own drive (trim_leaf_vt), which keeps
# its layout, so the routing and the parasitics of finish stand. The database, DEF and netlist are
# written again only where a leaf moved. The leaf tolerance, percentile and margin are the level's
# (clock.tcl). TT is loaded besides SS and FF for the clock slew, which sign-off judges there.
load_stage 6_final {SS TT FF}
set ::clock_tree_built 1
read_constraints [sdc_files func]
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_final.spef
}
set report [open $out/reports/6_leaf_trim.rpt w]
puts $report "before: [clock_arrival_summary]"
set late_tolerance [expr {[info exists clock_trim_late_tolerance_ps] ? $clock_trim_late_tolerance_ps : ""}]
# Sign-off holds the clock slew at the register clock pins to 60 ps at TT. The kit update's wire
# capacitance raised it by 7.7% on a trimmed leaf of the bank (56.1 to 60.4 ps, clean run of
# 60d7fb6), so a slower leaf may reach at most 60 / 1.08 ps at TT on the frozen build.
set slew_limit [expr {60.0 / 1.08}]
set steps [trim_leaf_vt $clock_trim_tolerance_ps $clock_trim_percentile $clock_trim_margin_ps $late_tolerance $slew_limit]
puts $report "after:  [clock_arrival_summary]"
puts $report "cells moved one or two Vt: [llength [lsort -unique [lmap step $steps {lindex $step 0}]]]"
foreach step $steps {
  puts $report [format "  %-40s %-24s -> %-24s mean %.1f ps" {*}$step]
}
close $report
puts [read [set handle [open $out/reports/6_leaf_trim.rpt]]]
close $handle

if {[llength $steps]} {
  write_db $out/6_final.odb
  write_def $out/6_final.def
  write_verilog $out/6_final.v
  write_summary $out/reports/6_leaf_trim_summary.rpt 6_leaf_trim
  write_corner_slack $out/reports/6_leaf_trim_summary.rpt
  write_clock_report $out/reports/6_final_clock.rpt $clock_insertion_ps $clock_skew_ps
}

set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/$block/eco.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set out [build_dir]
set_thread_count $::env(NUM_THREADS)

# A measurement on the final database at both corners, which writes no database.
load_stage 6_final {SS FF}
set ::clock_tree_built 1
read_constraints [sdc_files func]
set kit_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set updated_rules [file dirname $out]/kit_update/rcx_patterns.rules
if {![file exists $updated_rules]} {
  error "kit_update: no updated extraction rules at $updated_rules"
}
set report $out/reports/kit_update.rpt
set file [open $report w]
puts $file "kit update on $out/6_final.odb, functional mode, setup at SS and hold at FF"
puts $file "extraction rules: current $kit_rules, updated $updated_rules"
puts $file ""

# BANNED CELLS
set banned [kit_update_banned]
set counts [count_banned $banned]
set summary [cell_summary]
set total 0
dict for {cell count} $counts {
  incr total $count
}
puts $file "banned masters in the libraries: [llength $banned]"
puts $file [join $banned " "]
puts $file ""
puts $file [format "banned instances: %d of %d cells (%.2f%%)" $total [dict get $summary cells] \
  [expr {100.0 * $total / [dict get $summary cells]}]]
dict for {cell count} $counts {
  puts $file [format "  %-28s %d" $cell $count]
}

# TIMING
# Each row is setup WNS and TNS at SS and hold WNS and TNS at FF, in ps.
proc kit_timing {} {
  return [concat [corner_slack SS max] [corner_slack FF min]]
}
proc timing_row {parasitics capacitance timing} {
  puts $::file [format "%-20s %-11s %9.1f %10.1f %9.1f %10.1f" $parasitics $capacitance {*}$timing]
}
proc slack_lost_row {parasitics current updated} {
  set lost {}
  foreach before $current after $updated {
    lappend lost [expr {$before - $after}]
  }
  puts $::file [format "%-32s %9.1f %10.1f %9.1f %10.1f" $parasitics {*}$lost]
}
lassign $kit_update_scale low_scale high_scale
puts $file ""
puts $file [format "%-20s %-11s %9s %10s %9s %10s" parasitics capacitance "setup WNS" "setup TNS" "hold WNS" \
  "hold TNS"]

# Placement estimates on the final placement
set_wire_parasitics
estimate_parasitics -placement
set estimate_current [kit_timing]
timing_row "placement estimate" current $estimate_current
set_wire_parasitics $low_scale $high_scale
estimate_parasitics -placement
set estimate_updated [kit_timing]
timing_row "placement estimate" updated $estimate_updated

# Extracted parasitics come from the final SPEF, then from the routes extracted with the kit's rules
# and with the updated rules, which scale the wire capacitance in the same way. Extraction reaches
# the timer only through a SPEF file, one for both corners as at finishing.
foreach corner [sta::scenes] {
  read_spef -corner $corner $out/6_final.spef
}
timing_row "final SPEF" current [kit_timing]

file mkdir $out/kit_update
foreach {capacitance rules} [list current $kit_rules updated $updated_rules] {
  extract_parasitics -ext_model_file $rules
  write_spef $out/kit_update/$capacitance.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $out/kit_update/$capacitance.spef
  }
  dict set extracted $capacitance [kit_timing]
  timing_row extracted $capacitance [dict get $extracted $capacitance]
}

puts $file ""
puts $file "slack lost to the update (current less updated, ps):"
slack_lost_row "placement estimate" $estimate_current $estimate_updated
slack_lost_row extracted [dict get $extracted current] [dict get $extracted updated]
close $file
write_timing $out/reports/kit_update_timing.rpt 10
puts [read [set handle [open $report]]]
close $handle

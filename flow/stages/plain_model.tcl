set block $::env(BLOCK)
source flow/$block/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set corner $::env(CORNER)
set_thread_count $::env(NUM_THREADS)

# TIMING MODEL FROM THE KIT'S OWN LIBERTY
# The delay arcs of a block's timing view (clock to output, scan_en to scan_out) are written
# here, in a session of its own for one corner, from the kit's Liberty without derates, so that
# the parent's constraints derate them once, as flat timing derates the block's cells. The view
# stage (flow/stages/views.tcl, views_eco.tcl) takes these arcs into its view; its check arcs
# come from the derated Liberty copies. Constraints, clock slew and data slew as there, at the
# reference data slew of 80 ps.
set ::timing_views 1
set ::clock_tree_built 1
read_db $::env(MODEL_DB)
read_libs $corner
read_constraints [sdc_files func]
read_spef $::env(MODEL_SPEF)
unset_case_analysis [get_ports scan_en]
unset_timing_derate
set_input_transition 65 [get_ports clk_core]
set_input_transition 80 [all_inputs -no_clocks]
write_timing_model -library_name ${block}_$corner -cell_name $block $::env(MODEL_OUT)

# EARLY TO LATE RATIO AT THE OUTPUTS
# With MODEL_RATIO set, the session also writes the lowest and highest ratio of early to late
# arrival (no derate) over the block's outputs, which the parent's early scaling of the
# clock-to-output arcs must stay under (views.tcl).
if {[info exists ::env(MODEL_RATIO)]} {
  set ratios {}
  foreach port [get_ports -filter "direction==output"] {
    set arrivals {}
    foreach min_max {max min} {
      set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 1]
      if {[llength $ends]} {
        lappend arrivals [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
      }
    }
    if {[llength $arrivals] == 2 && [lindex $arrivals 0] > 0} {
      lappend ratios [list [expr {[lindex $arrivals 1] / [lindex $arrivals 0]}] [get_full_name $port]]
    }
  }
  if {![llength $ratios]} {
    error "no output with an early and a late arrival"
  }
  set ratios [lsort -real -index 0 $ratios]
  set handle [open $::env(MODEL_RATIO) w]
  puts $handle [list [llength $ratios] {*}[lindex $ratios 0] {*}[lindex $ratios end]]
  close $handle
}

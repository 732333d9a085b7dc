set block $::env(BLOCK)
source flow/$block/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set mode $::env(MODE)
set source_dir $::env(SOURCE_DIR)
set views $::env(VIEW_DIR)
file mkdir $views
set_thread_count $::env(NUM_THREADS)

# One mode per session, since a second read_sdc adds to the first. The port budgets are resolved
# against the clock arrivals of the extracted routes, so the written file refers to a register
# and needs no script of the project.
set ::clock_tree_built 1
read_db $source_dir/6_final.odb
read_corner_libs {SS FF}
foreach corner [sta::scenes] {
  read_spef -corner $corner $source_dir/6_final.spef
}
read_constraints [sdc_files $mode]

# CONSTRAINTS OF THE MODE
write_sdc -no_timestamp $views/${block}_$mode.sdc

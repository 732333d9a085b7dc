set block $::env(BLOCK)
source flow/$block/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
set stage $::env(STAGE)
set out [build_dir]/estimate
file mkdir $out
set_thread_count $::env(NUM_THREADS)

# NETLIST AND ESTIMATED PARASITICS
# The placed and clocked database with its wires estimated from placement, for flat timing
# before routing. The estimate is the one that the tree and repair work with.
load_stage $stage SS

# A net named as an instance makes the SPEF's internal nodes (net:1) read as that instance's
# pins, which leaves the net unannotated. Such nets are renamed in this session only.
set block_db [ord::get_db_block]
set renamed 0
foreach net [$block_db getNets] {
  if {[$block_db findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "estimate: $renamed nets named as instances renamed"
set ::clock_tree_built 1
read_constraints [sdc_files func]
set_wire_parasitics
estimate_parasitics -placement -spef_file $out/$stage.spef
write_verilog $out/$stage.v

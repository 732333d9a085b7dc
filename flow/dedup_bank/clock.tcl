# CLOCK TREE
# A stock tree inside the bank, built from SLVT buffers and estimated on M5. SLVT took the
# insertion from 267 to 237 ps at the tree stage, for a few hundred cells. The macros' clock pins
# are taken off before the tree is built and hung on the register tree after it, so that the
# macros are clocked with their flops and not on a macro tree of their own.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_hung_macros {fakeram_256x128 fakeram7_256x34}
set clock_insertion_ps 220    ;# bank share of the 595 ps insertion limit
set clock_gate_buffer BUFx2_ASAP7_75t_L
set clock_gate_tolerance_ps 10
set clock_leaf_tolerance_ps 10   ;# leaves this far before the 90th percentile get a stage more
set clock_skew_ps 45          ;# sinks within the bank, derate included

proc build_clock_tree {} {
  global clock_buffers clock_root_buffer
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets
}

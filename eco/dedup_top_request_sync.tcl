# FUNCTIONAL ECO OF THE TOP: THE HANDSHAKE REQUEST'S SYNCHRONIZER BEHIND ITS WRAPPER
# Read by flow/stages/functional_eco.tcl on the top's final database, whose layout comes from the
# RTL of a7177e9 (the Makefile's dedup_top_LAYOUT_RTL). There the output FIFO carries the reset
# handshake's request into clk_fabric through request_stage[4:0], five flops of its own always_ff
# cleared asynchronously by the read side's reset. The tree's RTL has the same five flops, with
# the same clear and the same connections, in dedup_clear_synchronizer (u_request_sync), so the
# change to the netlist is one of names: the five flops and the four nets between them. The
# stage then compares the database's registers with the tree's synthesis, and sign-off's equiv
# proves the final netlist equal to that synthesis.
set functional_eco_renames {}
for {set stage 0} {$stage < 5} {incr stage} {
  lappend functional_eco_renames \
    [list inst "u_output_fifo/request_stage\[$stage\]_reg" "u_output_fifo/u_request_sync.stage\[$stage\]_reg"]
}
for {set stage 0} {$stage < 4} {incr stage} {
  lappend functional_eco_renames \
    [list net "u_output_fifo/request_stage\[$stage\]" "u_output_fifo/u_request_sync.stage\[$stage\]"]
}

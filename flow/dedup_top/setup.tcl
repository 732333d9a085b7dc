set design dedup_top

# SYNTHESIS
set keep_modules {
  dedup_ingress dedup_hash dedup_crossbar dedup_spill_control dedup_merge dedup_output_fifo
}
set blackboxes {dedup_bank}
# The bank's hand-off views, or its abstract after the tree (make BANK_VIEW_DIR=build/dedup_bank/abstract)
# to start the top before the bank is routed.
set bank_views [expr {[info exists ::env(BANK_VIEW_DIR)] ? $::env(BANK_VIEW_DIR) : "build/views/dedup_bank"}]
set extra_lefs [list $bank_views/dedup_bank.lef]
set extra_libs [list $bank_views/dedup_bank_CORNER.lib]

# FLOORPLAN
set bank_channel 12.0
set die_margin 10.0
set die_aspect 2.0
set bank_halo 2.0

# SCAN
set scan_chains {{scan_in[8] scan_out[8] clk_core} {scan_in[9] scan_out[9] clk_fabric}}
set scan_exclude {*first_stage* *_reset*.stage*}

# PLACEMENT
set place_density 0.45
# The top's cells fill 6% of its core, and its only congestion is at the pin edges of the banks
# and the row ports, which spreading cannot relieve. Routability mode inflated cells there and
# cycled without converging, so the top places for timing alone.
set place_modes {-timing_driven}
set spare_masters {
  NAND2x1_ASAP7_75t_R 6 NOR2x1_ASAP7_75t_R 6 INVx2_ASAP7_75t_R 6 BUFx4_ASAP7_75t_R 6
  AOI22x1_ASAP7_75t_R 4 OAI21x1_ASAP7_75t_R 4
}
set signal_layers M2-M7
# The router gives the clock layers only to clock nets that drive no register, which here are the
# trunk, the H-tree and the upper levels of the local trees.
set clock_layers M6-M7
# Placement estimates time the clock nets on M7, where the trunk and H-tree run. On M5 the tree
# stage put the bank pins about 95 ps later than the extracted routes did.
set clock_estimate_layer M7

# CLOCK TREE AND ROUTING
# Repair aims past zero by these margins (ps), which cover the step from estimated to extracted
# parasitics.
set setup_margin 10
set hold_margin 8
# repair_design aims this far (percent) inside the slew and capacitance limits, so that extracted
# wires stay under them.
set slew_margin 10
set cap_margin 10
# Global route keeps a quarter of M2 to M5 free, the platform's share. M6 and M7 carry the clock
# trunk and H-tree at triple width and double spacing and few signals, and with a quarter kept
# there too the H-tree's nodes overflowed until the router dropped their rule (GRT-0273).
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.0 M7 0.0}
# Setup repair after global routing keeps the buffers it finds. At 50df869 its buffer removal on
# the crossbar lines left an edge at a usage of 65535 against 3300 in the incremental route
# (GRT-0228, an underflow in the router), which stopped the stage.
set grt_repair_args {-skip_buffer_removal}
set antenna_diode {}
# The top's rows are 93% empty. Filled with the two filler cells alone they took 2.29 million
# instances (finishing 18 minutes); decap cells of up to 22 sites fill them with about a tenth.
set fill_cells {
  DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
}

# PICTURE
# Cells show as single pixels at this width across the 635 um die.
set image_width 5000

# REPORTED PATHS
set report_paths {}

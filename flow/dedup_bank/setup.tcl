set design dedup_bank

# SYNTHESIS
set keep_modules {
  dedup_input_queue dedup_probe_engine dedup_hazard_table dedup_key_memory dedup_meta_memory
  dedup_region_counters dedup_scan_engine dedup_output_queue
}
set blackboxes {}
set extra_lefs {}
set extra_libs {}

# FLOORPLAN
set core_utilization 0.54
set core_aspect 1.5
set core_min_height 88.0
set die_margin 1.08
set macro_halo 2.0

# SCAN
set scan_chains {{scan_in scan_out clk_core}}
set scan_exclude {}

# PLACEMENT
# The cells fill about 40% of the core beside the macros. At 0.62 they packed into the north
# band, which reached 60 to 76% after the tree and hold repair and did not route in a session.
set place_density 0.50
set place_modes {-timing_driven -routability_driven}
set spare_masters {
  NAND2x1_ASAP7_75t_R 8 NOR2x1_ASAP7_75t_R 8 INVx2_ASAP7_75t_R 8 BUFx4_ASAP7_75t_R 6
  AOI22x1_ASAP7_75t_R 6 OAI21x1_ASAP7_75t_R 6 XOR2x1_ASAP7_75t_R 4
}
set signal_layers M2-M6
set clock_layers M4-M6

# PICTURE
set image_width 2400

# REPORTED PATHS
set report_paths {macro_to_decision u_pair*_key/u_macro/rd_out*}

# CLOCK TREE AND ROUTING
# Repair aims past zero by these margins (ps), which cover the step from estimated to extracted
# parasitics and the flat timing of the top.
set setup_margin 10
set hold_margin 8
# Endpoints that repair leaves inside the hold margin get a buffer each. The input capture flops
# sit about 20 ps after the mean clock arrival that the input budgets count from, and repair left
# 170 of them between 0 and 8 ps at the tree stage, which the routed tree took to -7.8 ps at FF.
set hold_mend_margin 8
# repair_design aims this far (percent) inside the slew and capacitance limits, so that extracted
# wires stay under them.
set slew_margin 10
set cap_margin 10
# Global route keeps these shares of each layer free. The first detailed route with 0.25 on every
# layer left M2 and M3 at 38% and 40% use and M5 and M6 at 10%, and 13,841 markers after its first
# pass (5,895 of them M2 end-of-line keep-outs in the dense north band), so M2 and M3 give way to
# the upper layers.
set route_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.15}
set antenna_diode {}
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}

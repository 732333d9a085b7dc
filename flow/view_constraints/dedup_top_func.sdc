# The top's constraints set the port drivers in every session, and write_timing_model would add the
# drivers' delay to every arc of the timing views. The views therefore read the functional
# constraints with set_driving_cell disabled, as the bank's constraints do by themselves when
# timing_views is set.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source constraints/dedup_top_func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

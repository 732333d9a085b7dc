# KIT UPDATE ECO
# As in the bank: banned instances are replaced and timing repaired within 10% of the top's
# instances, with the banks and every pin left in place.
set eco_max_changed 0.10
set eco_setup_margin 0.0

# CLOCK BALANCE
# The top's registers are clocked at the banks' pins plus the middle of the banks' own insertion,
# through the clock_spine buffer and the spine's H-tree. The banks' ECO views give them a later
# insertion, so the ECO takes one of these groups a Vt slower to follow it. Each group is a whole
# level of the H-tree, which keeps its branches equal. The views that the top was built with come
# in through FROZEN_BANK_VIEW_DIR.
set eco_balance_groups {
  clock_spine clock_spine_delay_* clock_spine_half_*_0 clock_spine_half_*_1 clock_spine_column_*
  clock_tap_*
}
set eco_balance_reference clock_tap_*
set eco_balance_view_before [expr {[info exists ::env(FROZEN_BANK_VIEW_DIR)] ? $::env(FROZEN_BANK_VIEW_DIR) : "build/views/dedup_bank"}]/dedup_bank_CORNER.lib

# REPAIR
set eco_setup_after_hold 1
# Vt rounds on extracted timing after the route, each a session of its own (flow/eco.mk runs as
# many); the clock tree's cells take no part in them.
set eco_vt_rounds 4
set eco_hold_pass 1

# RESPACE (flow/stages/kit_eco.tcl, respace pass)
# Nets whose ECO routes came within the LEF's spacing of a wide clock wire, each with the boxes
# over that track. A list names nets of one route, so it is filled after a sign-off run of this
# layout has found them.
set eco_respace {}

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
# The hold passes of the handshake run's ECO routed bank_out_key[661] to its new hold buffers
# with an M6 jog on the track at y 154.192 um, 64 nm above the wide M6 wire of
# clock_spine_half_0_0_net (y 154.016 to 154.112 um), which sign-off's routing check failed
# against the LEF's 72 nm (rules/Metal_Spacing/M6 at 273.589 to 274.019, 154.112 to 154.176 um).
# The box covers that track's width (154.176 to 154.208 um) 1.2 um beyond the jog each way, where
# no other net has M6 on it; the next tracks up are in use.
set eco_respace {
  bank_out_key[661] {M6 272.4 154.176 275.2 154.208}
}

# RESPACE LIST OF THE HANDSHAKE RUN'S TOP ECO
# The respace pass (flow/stages/kit_eco.tcl) ran with this list in flow/dedup_top/eco.tcl at
# b7052a5, on the top ECO of the handshake run (the frozen top of 8dd5aa3). It names a net of that
# route only, so the build no longer reads it.
# The hold passes of the handshake run's ECO routed bank_out_key[661] to its new hold buffers
# with an M6 jog on the track at y 154.192 um, 64 nm above the wide M6 wire of
# clock_spine_half_0_0_net (y 154.016 to 154.112 um), which sign-off's routing check failed
# against the LEF's 72 nm (rules/Metal_Spacing/M6 at 273.589 to 274.019, 154.112 to 154.176 um).
# The box covers that track's width (154.176 to 154.208 um) 1.2 um beyond the jog each way, where
# no other net has M6 on it; the next tracks up are in use.
set eco_respace {
  bank_out_key[661] {M6 272.4 154.176 275.2 154.208}
}

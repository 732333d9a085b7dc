Kit-update ECO of the bank
==========================

Runs, on the signed-off bank database of f115aea (``build/dedup_bank/6_final.odb``):

- ``make bank-eco NUM_THREADS=4``, which runs ``flow/stages/kit_eco.tcl`` and streams the GDS;
- ``signoff run signoff/dedup_bank_eco.toml -j 4 --out build/signoff/dedup_bank_eco --record``;
- ``make check-levels`` with ``BANK_ODB`` set to the signed-off and to the ECO database in turn
  (``BANK_PLACED_ODB`` and ``TOP_ODB`` empty, ``BANNED_LIMIT=0``). The script reads databases,
  not netlists, so it ran on ``build/dedup_bank_eco/6_final.odb``.

What the ECO does
-----------------

The kit update bans the smallest drive of each SLVT family and every AOI or OAI cell with more
than four inputs, and raises wire capacitance by 15% on M1 to M4 and 8% on M5 to M7. On the
signed-off bank ``make bank-kit-update`` had found one banned instance and 13.3 ps of setup left
with the raised capacitance, so the ECO is small. It works on a copy of the final database and
times it with the SPEF that the kit-update measurement extracted with the updated rules.

- A banned cell with an allowed twin (same pins, LVT or a stronger SLVT drive or RVT) is swapped
  in place. An AOI221 has no allowed twin in any Vt, so it is split into an AND2 of its B inputs
  and an AOI211, both RVT. The bank's only banned instance is ``_3328_`` of the hazard table:

  ::

      banned instances before: 1 (AOI221x1_ASAP7_75t_R 1)
      u_probe_engine/u_hazard_table/_3328_ AOI221x1_ASAP7_75t_R split into
        u_probe_engine/u_hazard_table/kit_eco_and0 u_probe_engine/u_hazard_table/kit_eco_aoi0

- ``repair_design`` in RVT, with the flow's 10% slew and capacitance margins, buffers the nets
  that the raised capacitance takes over the slew limit. Setup repair then runs in Vt steps
  (RVT, then LVT, then SLVT) with the flow's 10 ps margin, and hold repair with the RVT delay
  cells, scan paths included. The banned masters are excluded from every step.

  ::

      [INFO RSZ-0034] Found 4 slew violations.
      [INFO RSZ-0038] Inserted 8 buffers in 4 nets.
      [INFO RSZ-0098] No setup violations found
      [INFO RSZ-0046] Found 42 endpoints with hold violations.
      [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      [INFO RSZ-0032] Inserted 6 hold buffers.

  The slew buffers sit on ``probe_read``, a probe entry's clock-gate enable and two more nets of
  the probe engine (``BUFx6f`` and ``BUFx4f``). The hold cells are six ``HB4xp67``. Setup was
  already past the 10 ps margin, so no cell was resized.
- Every cell that the ECO leaves alone is locked while the new cells are legalized, so that only
  those move. The wires of the 31 nets whose pins changed are destroyed, and an incremental global
  route and a detailed route join them again. Fill follows, and the outputs are extracted with
  the updated rules.

Detailed routing keeps the existing wires in its first three passes, but it checks and visits
the whole die in each, so a pass took about 17 minutes at 4 threads however small the change
(42.5 minutes in all, 48 minutes for the stage). Its first pass reported 258 markers, which the
repair passes cleared::

    [INFO DRT-0199]   Number of violations = 258.
    [INFO DRT-0199]   Number of violations = 124.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 0.

The repair passes take up wires of nets beside their markers, which is why the sign-off check
counts 143 nets whose wires differ from the start, against the 31 that the stage destroyed. The
router did not stop on a pin without an access point (DRT-1231) in this run. Should it, the stage
destroys that net's wire as well, writes the net to ``reports/6_kit_eco_access_nets.txt`` so that
a new run routes it from the start, and routes again.

The stage's log and reports are written under ``build/dedup_bank_eco``, so the signed-off build is
only read.

Result
------

``signoff run signoff/dedup_bank_eco.toml`` with the updated extraction rules at every corner::

    PASS  frozen       6 of 6 items passed, 114 s
            note: placement: frozen.except allows 1 changes
    PASS  routing      6 of 6 items passed, 578 s
    PASS  slack        36 of 36 items passed, 840 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dedup_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` exception names the one removed cell, ``u_probe_engine/u_hazard_table/_3328_``.
The name was read again from the signed-off database, where the banned AOI221 has the same name
as in the earlier bank on which the stage was first tried, since both come from the same
synthesized netlist.

=====================================  ===============================  ===============================
Figure                                 signed-off bank (f115aea)        after the ECO
=====================================  ===============================  ===============================
banned instances                       1 (``AOI221x1_ASAP7_75t_R``)     0
setup WNS, SS                          +17.0 ps (current wires),        +14.3 ps
                                       +13.3 ps with the update
hold WNS, FF                           +5.8 ps                          +6.4 ps
hold WNS, SS                           +2.0 ps                          +2.7 ps
instances added / removed              n/a                              16 / 1
instances resized / moved              n/a                              0 / 0
changed instances                      n/a                              0.075% (goal at most 10%)
nets routed again                      n/a                              31 by the stage, 143 differ
placed cells, cell area                22,514, 3,860.7 um2              22,529, 3,862.5 um2
SLVT share                             4.38%                            4.38%
router markers, DRC, LVS               0, 0 (36 windows), clean         0, 0 (36 windows), clean
static IR, worst rail                  0.50%                            0.50%
power, sustained workload              22.04 mW                         22.10 mW
sign-off verdict                       SIGNOFF PASS, 28 passed          SIGNOFF PASS, 29 passed
=====================================  ===============================  ===============================

The left column is the bank's own sign-off run with the kit's rules, except the setup figure with
the update, which is the flow's two-corner session in ``make bank-kit-update``. The right column is
the ECO's sign-off run with the updated rules, and the banned counts come from ``make
check-levels`` on each database. The update's capacitance also moved the clock: insertion at SS
rose from 210.1 to 214.6 ps at the mean, and the skew from 24.4 to 25.6 ps.

Not checked or left open
------------------------

- The retry on DRT-1231 has not run, since the router did not stop.
- The stage's hold repair left endpoints inside its 8 ps margin (RSZ-0064). Its two-corner
  session reads hold +0.5 ps at SS and +3.8 ps at FF after routing, where the sign-off run,
  one corner a session, reads +2.7 and +6.4 ps.
- Only the bank's own sign-off and the level figures ran on the ECO bank. Its hand-off views
  (LEF, Liberty, netlist, SPEF) were not written, and the top was not rebuilt on it, so flat
  timing, the scan shift and reset simulations and the summed IR check were not run with it.

Release 1.3: hold mended after the ECOs' routes, leaf trim last, sixth attempt at the flat skew
===============================================================================================

Release 1.3 is commit ae1a23f. Its run is one ``make -j2 signoff NUM_THREADS=8`` on a clean clone
of ae1a23f from an empty build folder, at that commit from start to end (started 01:50, signed
off the fourth build at 04:59; the make's second phase then failed one own check, below), with
``signoff run --release`` on each configuration at the same commit beside it, once that
configuration's ``--record`` run had ended (bank and bank ECO ``-j 3``, top and top ECO ``-j 6``).
All four builds are SIGNOFF PASS with and without ``--release``. The flat skew of ``clk_core`` at
SS is still over its 100 ps limit at both builds (107.8 and 112.2 ps), so the ``clock_skew`` and
``flat_timing`` rows stay in ``signoff/pending``; every other figure is as good as release 1.2
or better, except where stated below.

What changed since the fifth attempt (96c4823)
----------------------------------------------

- The leaf trim (``flow/stages/leaf_trim.tcl``) runs last, after the level's timing ECO or routing
  check (6d39866): the fifth attempt's top trimmed before the timing ECO, whose full route moved
  the clock again.
- The timing ECO keeps the loads that it moves off port nets (6d39866; row0_cfg failed
  ``port_buffers`` in the fifth attempt).
- The timing ECO mends hold after its full route in rounds of its own, each on the written and
  extracted outputs: delay buffers ahead of every endpoint under the 8 ps margin, every other
  cell locked, only the new and split nets routed (incremental), and a last session that stops
  the stage on any endpoint under 0 ps (ae1a23f, ``flow/stages/eco.tcl``, HOLD AFTER THE ROUTE).
- A pass whose incremental detailed route stops on a pin without an access point (DRT-1231) on a
  net that it did not touch writes the net down and is run again with that net's wire destroyed
  too (``flow/lib/eco_route.tcl``): the timing ECO's hold rounds and the kit-update ECO's hold
  pass, which now also asks for itself again while hold at FF is under 0 ps and takes every
  endpoint under the margin, not the first 200.

Scratch tests ahead of the run, on the fifth attempt's databases (7 threads, not a release):

- Timing ECO hold rounds on its top: round 1 put 132 buffers on 131 endpoints (two under 0 ps, at
  -5.8 and -2.4 ps); its first route stopped on DRT-1231 at
  ``u_merge/g_bank[5].g_entry[1].stored[64]_reg/SI`` and the second routed with 0 markers; hold at
  FF +5.4 ps, setup at SS unchanged at +32.1 ps. Round 2: 3 buffers, +8.0 ps. Round 3: nothing
  to mend.
- The top's kit-update ECO again: after its main route hold at FF read -16.6 ps (tns -1135.2 ps),
  the merge's gated output registers clocked about 19 ps later than before the ECO, where the
  wire from ``clock_spine_column_1_0`` to ``clock_tap_1_gated`` (about 140 um, mostly M6) read
  54.0 ps and 164.6 ps of slew at FF against 40.1 ps and 126.2 ps before, after the router had
  patched it. The hold pass then hit DRT-1231 on the same scan pin, routed clean on its second
  run, and with the first 200 endpoints only left -17.9 ps (tns -132.0 ps); a second pass left
  +3.3 ps, setup +13.8 ps. In the release run the top's kit-update ECO kept hold at +8.4 ps
  after its route and needed no hold pass.

Results
-------

=============================================  ========================  ===============================
Figure                                         release 1.2 (715abf1)     release 1.3 (ae1a23f)
=============================================  ========================  ===============================
bank sign-off                                  PASS 28, --release 29     PASS 28, --release 29
bank setup SS / hold FF, sign-off              +17.0 / +5.8 ps           +17.0 / +6.6 ps
bank placed cells / power                      22,514 / 22.04 mW         21,642 / 21.53 mW
bank SLVT / IR (worst rail)                    4.38% / 0.50%             1.63% / 0.37%
bank ECO sign-off                              PASS 29, --release 30     PASS 29, --release 30
bank ECO setup / hold / changed                +14.3 / +6.4 / 0.075%     +23.1 / +7.6 / 0.134%
top sign-off                                   PASS 29, --release 30     PASS 29, --release 30
top setup SS / hold FF                         +27.2 / +6.9 ps           +26.3 / +8.1 ps
top placed cells / power                       29,670 / 186.93 mW        28,866 / 182.87 mW
top SLVT / IR (worst rail)                     4.04% / 1.78%             3.59% / 1.74%
top ECO sign-off                               PASS 30, --release 31     PASS 30, --release 31
top ECO setup / hold / changed                 +14.6 / +8.1 / 1.31%      +11.5 / +8.4 / 0.37%
top ECO power                                  187.83 mW                 183.74 mW
IR sum VDD / VSS, frozen                       2.20% / 2.25%             2.11% / 2.07%
IR sum VDD / VSS, kit-update ECO               2.20% / 2.26%             2.12% / 2.08%
flat skew SS / FF, frozen                      124.4 / 95.7 ps           107.8 / 90.5 ps
flat insertion SS / FF, frozen                 547.0 / 408.8 ps          529.0 / 403.5 ps
flat skew SS / FF, kit-update ECO              121.3 / 87.3 ps           112.2 / 97.0 ps
flat insertion SS / FF, kit-update ECO         562.4 / 418.7 ps          544.6 / 418.7 ps
flat setup func SS, frozen / ECO               +14.2 / +9.4 ps           +26.2 / +11.0 ps
flat hold func FF, frozen / ECO                +4.5 / +2.2 ps            +7.0 / +8.2 ps
view agreement setup SS / hold FF, frozen      (no check yet)            4.2 / 1.4 ps, PASS
view agreement setup SS / hold FF, ECO         (no check yet)            3.8 / 1.2 ps, PASS (see below)
sustained rate, coverage, mutants              1.8906; 100%; 93.3/96.7%  the same
=============================================  ========================  ===============================

Sign-off figures are from the runs' ``report.json`` (``build/signoff/*``); SLVT, banned cells,
utilization and channels from ``make check-levels`` and ``make check-eco-levels``; IR sums from
``make check-ir`` and ``make check-eco-ir``; flat figures from ``make check-flat-timing`` and
``make check-eco-flat-timing``; all in the make of this run. Coverage is 100% of lines and
branches at both levels (top 99.7% and 99.6% with ``--release``), mutants bank 93.3% / 95.0%
control and top 96.7% / 100% control, as in release 1.2.

Worse than release 1.2, with the reason:

- Top setup at SS +26.3 ps against +27.2 ps: the leaf trim, now the last stage, moves clock
  leaves by one Vt to pull the registers' arrivals together (175 cells, the 5th to 95th
  percentile from 489.8-515.1 to 494.4-511.2 ps), which shifts setup at the registers both ways.
- Top ECO setup at SS +11.5 ps against +14.6 ps: the stage's flat rounds aim at the 10 ps flat
  margin (flat setup +11.0 ps), not at the top's own figure, and the top came out of its ECO at
  +3.8 ps before its Vt and flat rounds.
- Bank ECO changed 0.134% of the instances (29 cells) against 0.075% (17): both far under the
  10% limit; the cause of the extra swaps was not examined.
- Flat skew at FF after the kit-update ECO 97.0 ps against 87.3 ps, within its 100 ps limit; the
  ECO build is not trimmed after the kit update.

The own checks
--------------

The make's second phase passed every own check except the two flat-timing checks, which fail on
their skew item alone, as in release 1.2, and ``make check-eco-view-agreement``, whose own
session listed a path ending at ``u_bank3/out_credit`` among the banks' outputs: ``out_credit``
is a bank input, matched by the check's ``out_*`` pattern, and flat timing, where the pin is
hierarchical, has no path ending there. The check now takes the pins by direction as well
(``scripts/view_agreement.tcl``, after ae1a23f); run by hand on this build with the fixed script
it reads 3.8 ps (setup at SS) and 1.2 ps (hold at FF) on the ECO build and 4.2 ps on the frozen
build, PASS. The make itself ended with its failure line for these reasons.

.. code-block:: text

   SIGNOFF PASS dedup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dedup_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dedup_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS dedup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)
   SIGNOFF PASS dedup_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults             (--release)
   SIGNOFF PASS dedup_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                  (--release)
   SIGNOFF PASS dedup_top_eco: 31 passed; not applicable: antenna, rebuilt, faults                      (--release)
   FAIL func SS clk_core skew 107.8 ps (limit 100.0)
   PASS func FF hold WNS 7.0 ps, TNS 0.0 ps
   FAIL func SS clk_core skew 112.2 ps (limit 100.0)                                                    (kit-update ECO)
   view_agreement: flat session failed: FAIL: no flat path for outputs u_bank3/out_credit             (kit-update ECO)
   PASS VDD: bank 0.3666% + top 1.7384% = 2.1050% (limit 3.0%)

The timing ECO and the trim (``build/dedup_top/reports/6_eco.rpt``, ``6_leaf_trim.rpt``):

.. code-block:: text

   hold after the route: 2 endpoints under 0 ps: u_bank0/scan_in -5.1 ps, u_bank4/scan_in -1.3 ps
   after the slew pass: setup SS 29.8 ps (tns 0.0), hold SS 36.0 ps (tns 0.0), setup FF 234.5 ps (tns 0.0), hold FF -5.1 ps (tns -6.4)
   hold round 1: 11 endpoints under the margin of 8 ps, 2 under 0 ps
   hold round 1: 12 buffers on 11 endpoints
   hold round 1: router markers: 0
   after hold round 1: setup SS 29.8 ps (tns 0.0), hold SS 36.0 ps (tns 0.0), setup FF 234.5 ps (tns 0.0), hold FF 7.9 ps (tns 0.0)
   before: min 281.3, p5 489.8, p50 503.7, p95 515.1, max 529.0 ps over 6299 register clock pins
   after:  min 281.3, p5 494.4, p50 503.5, p95 511.2, max 529.0 ps over 6299 register clock pins
   cells moved one or two Vt: 175

The top's kit-update ECO (``build/dedup_top_eco/reports/6_kit_eco.rpt``): 32 added, 4 removed, 21
resized, 0 moved (0.20% of the stage's count; sign-off's changed fraction 0.37%), 0 router
markers, one DRT-1231 retry of the main route, hold at FF +8.4 ps after its route, so no hold
pass; one Vt round and one flat round (flat setup +7.4 then +11.0 ps).

The bank (``build/dedup_bank/reports/6_leaf_trim.rpt``, flow report at SS before the trim:
insertion 229.4 ps, skew 54.2 ps):

.. code-block:: text

   before: min 191.1, p5 203.9, p50 214.8, p95 222.0, max 229.4 ps over 5193 register clock pins
   after:  min 201.4, p5 209.6, p50 215.9, p95 222.1, max 229.4 ps over 5193 register clock pins
   cells moved one or two Vt: 70

The flat skew
-------------

Worst pair at SS on both builds: ``u_merge/bank_credit[2]_reg/CLK`` late,
``u_bank6/in_ptr_q[15]_reg/CLK`` early (frozen; the same late end as the fifth attempt). Split
(``make skew-decomposition`` and ``make eco-skew-decomposition``, run by hand on this build after
the make):

.. code-block:: text

   frozen build (make skew-decomposition)
   case            skew_ps insertion_ps  pair (late, early)
   as_built          107.8        529.0  u_merge/bank_credit[2]_reg/CLK, u_bank6/in_ptr_q[15]_reg/CLK
   no_derate          75.0        503.8  u_merge/bank_credit[2]_reg/CLK, u_bank6/in_ptr_q[15]_reg/CLK
   one_cap            82.2        529.0  u_merge/bank_credit[2]_reg/CLK, u_bank5/u_region_counters/freeze_request[3]_reg/CLK
   neither            48.1        503.8  u_merge/bank_credit[2]_reg/CLK, u_bank5/u_region_counters/freeze_request[3]_reg/CLK
   kit-update ECO build (make eco-skew-decomposition)
   as_built          112.2        544.6  u_merge/bank_credit[2]_reg/CLK, u_bank6/in_ptr_q[15]_reg/CLK
   no_derate          78.4        518.7  u_merge/bank_credit[2]_reg/CLK, u_bank6/in_ptr_q[15]_reg/CLK
   one_cap            85.7        544.6  u_merge/bank_credit[2]_reg/CLK, u_bank6/u_region_counters/freeze_request[3]_reg/CLK
   neither            50.6        518.7  u_merge/bank_credit[2]_reg/CLK, u_bank6/u_region_counters/freeze_request[3]_reg/CLK

So the spread of the arrivals is 48.1 ps (50.6 after the kit update), the derate adds 32.8 ps
(33.8) and the capacitance ranges 25.6 ps (26.5); release 1.2 read 55.9, 35.4 and 33.1 ps.

What limits it: the merge's output registers, clocked through the gated taps at the end of the
top's spine, stay the late end, and the derate (about 33 ps) and the capacitance ranges (about
26 ps) on an unshared path of about 500 ps stay as in the re-planned budget; the spread of the
arrivals came down from 55.9 to 48.1 ps. The kit-update ECO build is not trimmed after the kit
update, and its skew at SS is 4.4 ps over the frozen build's.

Interface timing, own against flat (20 worst endpoints of each group)
----------------------------------------------------------------------

Frozen build, setup at SS (``make check-view-agreement``, in the make):

.. code-block:: text

   group   path                                            own_ps   flat_ps  diff_ps
   inputs  u_bank7/in_ptr[25]                                43.0      38.8      4.1
   inputs  u_bank3/in_key[59]                                49.1      45.0      4.2
   outputs u_merge/g_bank[7].g_entry[1].u_gate.u_icg/ENA     201.6     202.8     -1.2
   outputs u_merge/g_bank[7].g_entry[1].stored[30]_reg/D     351.0     353.2     -2.1
   FIGURE view_agreement_worst_ps_SS 4.2

Kit-update ECO build, setup at SS and hold at FF (the fixed script, by hand on this build):

.. code-block:: text

   inputs  u_bank3/in_key[76]                                14.8      11.0      3.7
   inputs  u_bank7/in_key[11]                                15.2      11.5      3.7
   outputs u_merge/g_bank[7].g_entry[1].u_gate.u_icg/ENA     149.5     150.2     -0.7
   FIGURE view_agreement_worst_ps_SS 3.8
   inputs  u_bank0/in_key[18]                                27.9      27.1      0.8
   FIGURE view_agreement_worst_ps_FF_hold 1.2

Pictures
--------

``runs/release_1.3_bank_final.png`` and ``runs/release_1.3_top_final.png``, drawn by
``flow/stages/image.tcl`` from the final databases of this run.

Open
----

- Flat skew at SS: 107.8 ps (frozen) and 112.2 ps (kit-update ECO) against 100 ps
  (``signoff/pending``, rows ``clock_skew`` and ``flat_timing``).
- The top's spine-to-tap wires are long single runs (about 140 um, mostly M6) with a slew of
  about 126 ps at FF at the taps' inputs, and a router patch on one of them moved the merge's
  gated registers 19 ps later in a scratch kit-update ECO of the fifth attempt's top. The hold
  passes mend what follows, but the tree itself is not changed here.
- The leaf trim does not run after the kit-update ECO.

Flat skew, fourth attempt: rebuilt clock trees and derated bank views
=====================================================================

The fourth attempt at the flat skew of ``clk_core`` at SS (124.4 ps in the release 1.2 run, limit
100 ps) rebuilt the bank's clock tree by script, balanced the leaves of both levels by drive
steps, aimed the top's registers at the banks' window and wrote the bank's timing views with its
own derates (``runs/clock_tree_rebuild.rst``, ``runs/bank_view_agreement.rst``). At the tree stage,
on the placed and clocked top over the routed bank, flat timing read 97.5 ps. Routed and
extracted, the frozen build reads 116.1 ps. That is 8.3 ps better than release 1.2 and still
16 ps over the limit, so the item stays open.

What was run
------------

- ``make -j2 signoff NUM_THREADS=10`` on a clean clone of 50df869 from an empty build folder,
  started at 15:41. The bank and the bank's kit-update ECO were built and signed off. The top
  stopped at global route: setup repair after the route removed buffers on the crossbar lines and
  the incremental router then read an edge at 65535 against 3300 (GRT-0228, an underflow).
- c40f3e5 and e3bea46 keep those buffers at the top (``-skip_buffer_removal``), write the bank's
  views with slew tables (``runs/bank_view_agreement.rst``) and aim the top's registers at the
  view's longest clock path less 14 ps. ``make -j2 signoff NUM_THREADS=8`` then went on in the same
  build folder at e3bea46. The bank's floorplan, global placement and global route ran again and
  came out byte-identical (the bank's final database is also byte-identical to the trial build
  made at 8 threads in the working folder), its views were written again with the slew tables, and
  the top was built from synthesis.

The top's sign-off at e3bea46 failed one check: ``sdc`` rejected the late derate of 1.0 that
the top's constraints put on the bank instances (the views carry the bank's own derate), since
sign-off wants at least 5% on every cell. Everything else passed (28 checks): setup +8.8 ps at SS,
hold +40.5 ps SS and +6.5 ps FF, 28,772 cells (29,670 in release 1.2), 182.56 mW (186.93 mW),
worst rail 1.74% (1.78%), mutants 96.7% / 100%. The constraints after this record (HEAD) keep the
banks' late derate at 5%, which derates the views' clock-to-output arcs twice late, and keep the
early scaling for hold. That change has not been through a full run.

So this is not a release run: the bank comes from 50df869 and the top from e3bea46, in one build
folder. The flat figures below are from ``scripts/flat_timing.tcl`` and
``scripts/skew_decomposition.sh`` on the flow's own extraction (``6_final.v`` and ``6_final.spef``
of both levels), func mode at SS, run before the top's sign-off had ended.

Results
-------

========================================  =========================  =========================
Figure                                    release 1.2                fourth attempt
========================================  =========================  =========================
flat skew at SS                           124.4                      116.1
spread of the nominal arrivals            55.9                       57.4
derate (one capacitance less neither)     35.4                       34.0
capacitance ranges (as built less one)    33.1                       24.7
flat insertion at SS                      547.0                      532.3
bank insertion at SS, final flow report   238.0                      229.4
bank's own skew at SS, final flow report  54.6                       62.6
bank setup / hold, sign-off               +17.0 / +2.0 SS, +5.8 FF   +16.0 / +12.1 SS, +3.3 FF
bank cells / power / IR                   22,514 / 22.04 mW / 0.50%  21,642 / 21.54 mW / 0.37%
bank SLVT share, flow report              4.38%                      1.95%
bank ECO: changed, setup / hold           0.075%, +14.3 / +6.4 FF    0.12%, +17.7 / +6.7 FF
========================================  =========================  =========================

The worst pair is ``u_merge/fifo_data[154]_reg`` (late) and
``u_bank1/u_region_counters/freeze_request[3]_reg`` (early). The nominal arrivals on the extracted
builds:

================  ======  ======  ======  ======  ======
Registers         min     p5      p50     p95     max
================  ======  ======  ======  ======  ======
banks             449.6   465.7   477.5   487.4   497.3
``u_merge``       476.3   480.5   483.6   492.5   506.9
``u_crossbar``    470.5   471.7   474.7   478.0   479.6
``u_ingress0``    466.2   467.0   470.7   474.5   475.5
================  ======  ======  ======  ======  ======

Reading
-------

- The capacitance ranges cost 8 ps less, because the script's tree has fewer pin-heavy stages.
  The derate costs as much as before: the top's registers must be clocked as late as the banks'
  registers, so the pair's unshared paths stay about 340 ps long.
- The spread grew from 39.3 ps at the tree stage to 57.4 ps routed. The banks' registers spread
  over 47.7 ps (their own tree read 25 ps at the tree stage, and the bank's own report went from
  52.2 ps of skew at the tree stage to 62.6 ps on its final database), with a few leaves 16 ps before the
  banks' 5th percentile, already at the smallest drive (BUFx4). At the top the merge's gated
  output registers run 14 ps past its 95th percentile, on leaves already at the largest drive.
  Both ends are leaves that the drive steps could not move further.
- The medians agree: the top's registers sit at 471 to 484 ps against the banks' 477.5 ps.
- Flat slack on the same extraction: func SS setup +8.8 ps, hold +35.4 ps; func FF setup +222.0
  ps, hold -2.7 ps (TNS -8.5 ps) on six of ``u_bank1``'s output lines into the merge's
  ``g_bank[1]`` stored registers. Release 1.2 met hold there (+4.5 ps at FF). The top's own timing
  read those paths as met: the views' clock-to-output arcs come from the bank's late analysis
  alone and are scaled to the early derate at the top, so they leave out the lower pin
  capacitances that early analysis puts on the bank's tree. The view agreement check covers
  setup only, so it does not see this.
- Next steps: slower drives below BUFx4 for the bank's early leaves (BUFx3 SLVT, BUFx2 LVT and
  RVT), the merge's gated branches earlier (a stronger gate or its drive nearer the leaves), and
  the bank's tree judged on its extracted arrivals after the route, where the tree stage read the
  bank's spread as half of what it became.

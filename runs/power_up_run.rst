Power-up reset of the output FIFO and the top's flat skew (power-up run)
=========================================================================

This record covers one change of the output FIFO and three changes of the top's clock flow, and
the layout run of the top that takes them in ("power-up run"). The bank is unchanged and its
databases, views and sign-off runs are those of the handshake run (``runs/fifo_handshake_run.rst``).

Output FIFO after a short power-up reset
----------------------------------------

At power-up every flop of the read side's reset handshake held an arbitrary value, and only the
core domain's side was reset within the first core edge. The five flops that carry
``follow_request`` into ``clk_fabric`` and the answer ``follow_done`` had no reset. Where both pins
were low for less than a clock period, the read side left its reset before those flops were
flushed, took a request 1 with an answer 0 as the rise of a request, copied the pointer
synchronizer's power-up value and ended its stop. FIFO entries that were never written then left
the port, about 4 ns after power-up.

The four-state simulation cannot show this, since an unknown condition takes neither branch
there. ``make check-power-up`` (``scripts/power_up_sim.sh``, ``tb/power_up_tb.sv``) runs the top
under Verilator from random power-up values, one seed per run, with the clocks' phases, the start
of the pulse (20 to 1,000 ps) and its width (20 to 1,500 ps) drawn from the seed. A run fails if
``fab_valid`` rises, or if the lanes do not open after the clearing sweep.

Fix (a7177e9): the five request flops and ``follow_done`` are cleared asynchronously by the read
side's reset, as ``read_reset_seen`` is. Only a request sampled after the reset can end the stop,
and by then the pointer synchronizer has been flushed. They are not scan flops, like the other
flops with an asynchronous reset.

=============================================  ==================  ==================
``make check-power-up`` (seeds failed)         FIFO of f59532b     FIFO of a7177e9
=============================================  ==================  ==================
``clk_core`` 1.111 ns, 1,000 seeds              18                  0
``clk_core`` 4.321 ns, 200 seeds                24                  0
=============================================  ==================  ==================

Seed 28 at the rated clocks, on the FIFO of f59532b::

   power_up_tb: seed 28, clk_core 1111 ps rising first at 752 ps, clk_fabric 1000 ps at 590 ps, reset pulse 42 ps at 433 ps
   power_up_tb: fab_valid rose at 3.590 ns although no row or packet was given, 1 fabric samples with fab_valid 1

``scripts/check_faults.sh`` sees the check fail on a copy whose request flops shift through the
reset. ``signoff run signoff/dedup_top.toml --only lock,design,bench,coverage,mutants`` on a7177e9
passed its five checks (lines 99.3% and branches 98.8% by the twelve runs alone, mutants 96.7% of
all and 100% of control, with the same one survivor in a bank's hazard table as before).

Flat skew of the handshake run's top
------------------------------------

The handshake run's frozen top read 158.2 ps of flat skew at SS. Its sinks' arrivals were written
out with ``FLAT_SINKS`` on its sign-off outputs (func, SS, late and early):

========================  ======  =====================  ======================
Sinks                     count   late, median / max     early, min
========================  ======  =====================  ======================
top, all                  6,301   519.7 / 578.2          394.3
``u_merge/fifo_data``     170     573.7 / 578.2          458.5
banks 0, 1, 4, 5 (west)   20,772  491 to 497 / 510.0     387.3
banks 2, 3, 6, 7 (east)   20,772  524 to 531 / 544.4     413.5
========================  ======  =====================  ======================

Two causes stand out besides the output gate of ``runs/gate_tap_trial.rst``:

- The east banks' clock pins arrive 30 to 38 ps after the west ones (310.3 to 317.8 ps against
  279.5 to 282.1 ps, the same in OpenROAD on the flow's extraction and in OpenSTA on sign-off's).
  The timing ECO had balanced the pins by the H-tree's Vt before its whole-design route, on the
  finish stage's route, where the east banks were 15 ps early: it took ``clock_half_1_0`` and
  ``clock_half_1_1`` to RVT and three column and cross inverters to LVT. Its own route then
  routed the H-tree again, and ``clock_column_2_0_net`` came out as short M6 pieces joined by M5
  and M4 jogs (the other column nets are one M6 run), which made the east half late as well.
- The tree stage's trims overshoot: one delay buffer of 26 to 29 ps at a tap against a
  shortfall of about 14 ps leaves a whole group late, since no later step takes delay out.

Changes (13e4d53, 63c7e6c, 7bd9c6b)
-----------------------------------

- Tree: each clock gate is placed at the middle of its registers before it is given the tap of
  the nearest column, and the stage stops if a gate ends nearer another column than its tap's.
  On the power-up run's tree the merge's output gate joined ``clock_tap_1_gated`` with the merge's
  other gates, and the farthest gate stands 60.0 um from its tap.
- The spine's shared chain stops short of the target, and a tap's trim takes its last buffer out
  again where the group ends more than half a step past the target (``clock_tap_1_gated``: 510.6
  ps with no buffer and 539.4 ps with one, against 524.8 ps; the balance step's gate buffers
  then put its gates' registers at 527.1 to 535.8 ps, means per gate).
- Timing ECO: the bank pins are balanced in the first hold round, on the extraction of the ECO's
  own route. Each Vt swap is timed at once and taken back, or tried at LVT, where a bank would
  pass the latest pin by more than 2 ps or the worst setup slack would fall below the 10 ps
  margin. Run by hand on the handshake run's final top, it took the pins from 279.5 to 317.8 ps
  to 300.0 to 317.4 ps with six swaps (the setup guard kept ``clock_half_0_0`` at LVT); the
  estimated steps of the earlier code would have taken ``u_bank0`` to 324.4 ps.

The power-up run
----------------

The build folder held the handshake run's bank, bank ECO, their views and sign-off outputs, whose
inputs are unchanged. ``make top-place``, ``make top-grt`` and ``make top-gds top-kit-update`` at
``NUM_THREADS=8`` then built the top from synthesis, with the RTL of a7177e9 and the flow of
7bd9c6b (the tree stage ran with the clock file of 13e4d53, which 63c7e6c and 7bd9c6b leave
unchanged). ``make top-eco`` followed on the same folder. Figures are the flow's reports at SS
for setup and FF for hold, unless named otherwise.

======================================  ==========================  ==========================
Stage                                   handshake run (8dd5aa3)     power-up run (7bd9c6b)
======================================  ==========================  ==========================
global route: setup / hold              +23.1 / +8.1 ps             +25.6 / +8.1 ps
finish: setup / hold                    +13.4 / -16.8 ps            -12.9 / +1.7 ps
timing ECO: bank pin swaps              8, before its route         9, after it (pins within
                                                                    6.2 ps, 13.8 ps before)
timing ECO: hold round 1                472 buffers, 205 endpoints  36 buffers, 36 endpoints
final: setup / hold                     +20.0 / +6.0 ps             +31.8 / +6.6 ps
register clock pins, max                578.2 ps                    529.7 ps
cells, SLVT share                       29,504, 3.51%               28,941, 3.90%
banned cells of the kit update          3                           2
======================================  ==========================  ==========================

The finish stage's -12.9 ps is a crossbar line into ``u_bank7`` through a net at 336 ps of slew,
which the timing ECO's repeaters mend (30 repeaters, 0 router markers after its route). The hold
round's bank pin balance, in ``build/dedup_top/logs/eco_hold_1.log``::

   eco: bank clock pins spread over 13.8 ps before and 6.2 ps after 9 Vt swaps
   eco: hold round 1, after the bank pins' Vt swaps: setup SS 31.8 ps (tns 0.0), hold SS 37.9 ps (tns 0.0), setup FF 243.9 ps (tns 0.0), hold FF -0.5 ps (tns -0.5)
   eco: after hold round 1: setup SS 31.8 ps (tns 0.0), hold SS 38.2 ps (tns 0.0), setup FF 243.9 ps (tns 0.0), hold FF 6.6 ps (tns 0.0)

Flat timing of the frozen top over the bank's signed-off outputs, ``scripts/flat_timing.tcl``
with ``FLAT_NETLIST=build/dedup_top/6_final.v`` and ``FLAT_SPEF=build/dedup_top/6_final.spef``:
the flow's own extraction, one file for both corners, since no sign-off run of this top exists
yet. On the handshake run's top the flow's SPEF and sign-off's SS SPEF gave the same totals on
the H-tree's nets.

==========================  =========================  =========================
Figure                      SS                         FF
==========================  =========================  =========================
insertion / skew            529.7 / 102.1 ps           412.6 / 95.2 ps
setup / hold, func          +28.4 / +32.2 ps           +241.1 / +5.2 ps
setup, shift                +1958.7 ps                 +2348.4 ps
worst pair (late, early)    ``u_ingress0/main_cfg``,   ``u_bank2`` meta macro,
                            ``u_bank1/in_ptr_q[15]``   ``u_ingress1/skid_key[33]``
==========================  =========================  =========================

The sinks at SS (late arrival, median and maximum; early arrival, minimum): top 513.0 / 529.7 and
399.6 ps, banks 505.4 / 522.2 and 395.0 ps. The banks' medians lie within 500.3 to 508.7 ps, and
the merge's output register no longer stands out. The top's registers sit about 8 ps later than
the banks' median, which the 102.1 ps at SS still carries.

Own checks of the frozen top: ``scripts/scan_shift_sim.sh top`` PASS (ten chains, 8 x 5,189,
6,288 and 192 flops), ``scripts/reset_sim.sh netlist`` PASS, ``scripts/level_figures.tcl`` PASS
(top SLVT 3.90%, channels 11.898 um).

Sign-off run of the frozen top
------------------------------

``signoff run signoff/dedup_top.toml -j 4 --record`` on the power-up run's frozen top (commit
cd3c1a7's tree, flow of 7bd9c6b). When this record was written, 26 checks had passed (among them
slack, corners, electrical, routing, lvs, ir, power, gatesim, coverage and mutants) and one had
failed; ``drc``, ``levels``, ``goals`` and ``faults`` were still running, and the run had no verdict::

   FAIL  clocks       14 of 16 items passed, 1453 s
           fail slew/func/TT: 61.649 ps (at most 60), u_ingress1/main_cfg_reg/CLK; 1 of 6508 pins over
           fail slew/shift/TT: 61.649 ps (at most 60), u_ingress1/main_cfg_reg/CLK; 1 of 6508 pins over

The pin hangs on ``clkbuf_4_13_0_u_ingress1/main_clk``, a BUFx5 SLVT leaf with eight registers and
a CKINVDCx8 dummy load of the tree builder. The tree stage's leaf sizing took it down to BUFx5 on
the SS estimate, and no stage checks the clock slew at TT on a leaf that it did not trim. The
ingress's main gates now stand at their registers' middle, and ``main_cfg`` lies apart from the
key registers, so this leaf's wire is long. It is not mended yet.

Kit-update ECO of the power-up run
----------------------------------

``make top-eco`` on the frozen top: 28 added, 2 removed, 31 resized, 0 moved (0.21% of 28,941
cells), the two banned cells replaced; one Vt round (64 cells), one flat round (34 cells), one hold
pass (360 buffers on 290 endpoints, 0 router markers), no respace entry. After it: setup SS +13.1
ps and hold FF +0.6 ps on its extraction; 29,327 cells, SLVT 3.83%. Flat timing over the ECO
bank's signed-off outputs with the ECO top's own extraction, func at SS: insertion 562.4 ps, skew
122.9 ps (``u_merge/g_bank[4].g_entry[1].stored[112]_reg`` late, ``u_bank1/in_ptr_q[15]_reg``
early), setup +10.4 ps, hold +32.5 ps. That is over release 1.3's 112.2 ps. The FF session had
not finished.

Not run yet
-----------

- The end of the frozen top's sign-off run, and the ECO build's sign-off run, views and own
  checks. ``make check-flat-timing``, ``make check-view-agreement`` and ``make check-ir`` read
  the sign-off outputs and were not run.
- The sinks of the ECO build were not written out, so why its skew is 20.8 ps above the frozen
  build's was not measured. The ECO's clock balance takes H-tree groups a Vt slower to follow the
  ECO bank's later insertion, and its hold pass added 360 buffers; either can move the merge's
  registers.

Top signed off on 8027b69, and flat row-input setup met on a trial of 3516edf
=============================================================================

Two runs in the working build folder (``build/``), beside the release run of this day
(``release_run_3516edf.rst``).

Top of 8027b69: timing ECO rebuilt and signed off
-------------------------------------------------

``make top-final NUM_THREADS=10`` reran the top's finish and timing ECO on the 4c8d08d top's
route (the stages before finish are the same by content), with 8027b69's ``eco.tcl``, whose Vt
pass after the route runs in a session of its own that extracts nothing. The ECO printed the same
lines as its trial on 09d514a (``eco_slew_row_hold.rst``): 75 loads moved, 40 repeaters, 615 nets
routed again, 0 router markers, one driver to LVT after the route, setup SS +26.5 ps and hold FF
+5.8 ps on its own extraction, 901 hold buffers on the row inputs. The final DEF holds 50,807
patch rectangles (the release candidate of 09d514a, whose Vt pass wrote after the extraction: 3).

``make signoff-top NUM_THREADS=4`` (run with ``make -j2 -k signoff-top signoff-top-eco``; the
second goal was stopped, see below):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 514 s
   PASS  slack        36 of 36 items passed, 519 s
   PASS  lvs          7 of 7 items passed, 910 s
   PASS  routing      6 of 6 items passed, 2139 s
   PASS  ir           2 of 2 items passed, 2259 s
   PASS  mutants      2 of 2 items passed, 4153 s
   PASS  drc          3 of 3 items passed, 7672 s
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +13.6 ps (func SS), hold +5.8 ps (FF) and +35.3 ps (SS), 29,815 cells, IR 1.78%, power
186.94 mW, 0 router markers, 0 DRC errors, LVS clean, mutants 96.7% / 100%. This is the first top
with SIGNOFF PASS. The DRC check took 2 hours 8 minutes with the machine loaded by three other
runs. The second goal, the top's kit-update ECO, was stopped while it was rebuilding the bank's
ECO (see the release record: the machine ran out of memory).

Flat row-input setup: skid inputs and the offset from the paths (3516edf)
-------------------------------------------------------------------------

Flat timing of the 8027b69 top's trial (``eco_slew_row_hold.rst``) missed setup at SS by 4.6 ps
(TNS -18.2 ps) on five skid registers and ``u_ingress0/pending_packets[1]_reg``. The paths:

.. code-block:: text

   Startpoint: row1_key[96] (input port clocked by clk_core)
   Endpoint: u_ingress1/skid_key[96]_reg
     450.0000  971.3575 v input external delay          (reference register u_output_fifo/g_word[1].word[64]_reg, 521.4 ps)
     119.5728 1096.7380 v hold19150/Y (HB4xp67_ASAP7_75t_R)
     153.8579 1250.5959 v hold18853/Y (HB4xp67_ASAP7_75t_R)
      59.9135 1310.5095 v input18022/Y (BUFx2_ASAP7_75t_R)
     129.3844 1439.8939 v hold18854/Y (HB4xp67_ASAP7_75t_R)
               -4.5538   slack (VIOLATED)

In the top's own timing of the same database (reference register at 489.6 ps) this path has
+27.2 ps of setup and **+96.1 ps of hold at FF**. The row input reaches both registers of its lane
through one chain: ``hold19150``, ``hold18853``, the port buffer ``input18022``, ``hold18854``,
whose output drives the skid register and the main register's mux (``u_ingress1/_1030_/A2``).
The ECO had moved the mux input up to the port buffer's input, and the two earlier hold buffers
then drove the mux's wire too, which cost the skid path 18 to 41 ps. The skid input itself was
not among the failing paths (45.7 ps before the move), so it kept a whole chain that its hold
did not need. The flat offset on these paths is 31.8 ps (521.4 against 489.6 ps), not 23.5.

Changes in ``flow/stages/eco.tcl`` (3516edf):

- The row-input offset is 32 ps, the one measured on the paths.
- When a register input moves up a hold chain, every other register input behind the same chain
  (directly on the stem or behind branch hold buffers) whose setup at SS is within the margin,
  the offset and 45 ps (the largest cost seen, 41 ps) moves up the chain as far as its own hold
  allows at every corner and edge. Chain buffers left without a load come out.
- After the route, in the session of its own, a row-input path still short of the margin and the
  offset at SS gets the logic cells of its worst path from RVT to LVT, the slowest first, each
  kept only where the hold slack at its output keeps the margin (hold buffers, port buffers and
  clock cells keep their Vt; nothing goes to SLVT).

Trial: ``flow/stages/eco.tcl`` of 3516edf on a copy of the top's route (``build/slewdev``, 4
threads), the main session first, then the session after the route run again by itself on its
outputs (the main session's own pass after the route had run with the code before the last
change):

.. code-block:: text

   endpoints within the setup margin at SS: 128, of them 128 from row inputs within the margin and the flat-timing offset
   of them inputs beside a moved load: 89
   loads moved up their hold chains: 211
   hold buffers on the row inputs before the ECO: 899
   chain buffers left without a load and taken out: 145
   moved 211 loads, taken out 0 hold buffers, put in 148
   repeaters put in: 40
   nets routed again: 798
   router markers after the ECO: 0
   after: setup SS 26.3 ps (tns 0.0), hold SS 34.7 ps (tns 0.0), setup FF 236.2 ps (tns 0.0), hold FF 6.9 ps (tns 0.0)
   hold buffers on the row inputs after the ECO: 812
   slew after the route: 1 drivers within 1% of the limit, 1 taken to a faster Vt, 0 nets still over
   row inputs after the route: 10 endpoints short of 42.0 ps, 12 cells taken to LVT, 0 still short
   after the slew pass: setup SS 27.5 ps (tns 0.0), hold SS 34.7 ps (tns 0.0), setup FF 236.2 ps (tns 0.0), hold FF 6.9 ps (tns 0.0)

Flat timing (``scripts/flat_timing.tcl`` with ``FLAT_NETLIST`` and ``FLAT_SPEF`` of the trial and
the bank of f115aea), after the main session alone, all modes and corners:

.. code-block:: text

   FAIL func SS setup WNS -1.8 ps, TNS -1.8 ps          (u_ingress0/pending_packets[1]_reg, from row1_valid)
   PASS func SS hold WNS 33.0 ps, TNS 0.0 ps
   FAIL func SS clk_core skew 124.4 ps (limit 100.0)
   PASS func FF setup WNS 239.5 ps / hold WNS 4.5 ps / skew 95.7 ps
   PASS shift SS setup WNS 1894.9 ps / hold WNS 33.0 ps;  FAIL shift SS clk_core skew 124.4 ps
   PASS shift FF setup WNS 2285.8 ps / hold WNS 4.5 ps / skew 95.7 ps

The last path (``row1_valid`` through ``hold19254``, the port buffer, an AND4, two XNOR2x2 and an
AND2 to ``pending_packets[1]``) could not give up its hold buffer, which feeds other loads with
little hold; this is what the pass after the route is for. With it, in functional mode:

.. code-block:: text

   PASS func SS setup WNS 14.2 ps, TNS 0.0 ps
   PASS func SS hold WNS 33.0 ps, TNS 0.0 ps
   PASS func SS clk_core insertion 547.0 ps (limit 595.0)
   FAIL func SS clk_core skew 124.4 ps (limit 100.0)
   PASS func FF setup WNS 239.5 ps, TNS 0.0 ps
   PASS func FF hold WNS 4.5 ps, TNS 0.0 ps
   PASS func FF clk_core insertion 408.8 ps (limit 595.0)
   PASS func FF clk_core skew 95.7 ps (limit 100.0)

Flat setup at SS went from -4.6 ps (TNS -18.2 ps) to +14.2 ps, and hold stays +33.0 ps SS and
+4.5 ps FF; the hold buffers on the row inputs went from 901 to 812. The flat check now fails on
the clock skew alone (124.4 ps at SS, ``clock_skew`` in ``signoff/pending``). Shift mode after the
pass after the route gave the same figures as before it (setup +1894.9 ps SS and +2285.8 ps FF,
hold +33.0 ps SS and +4.5 ps FF, skew 124.4 ps SS, failing, and 95.7 ps FF). The trial has no sign-off run; the release run of 3516edf builds the same ECO.

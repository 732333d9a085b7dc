Release 1.2 run (715abf1)
=========================

One ``make signoff`` on a clean clone of 715abf1 (``/work/dedup-r2``), with ``build/`` a link to
a cache folder that was empty when the make started, then ``signoff run --release`` on each
configuration with its own ``--out build/signoff_release/NAME``. The clone stayed at 715abf1 for
the whole run, and its working tree stayed clean: each ``--record`` run wrote its row of
``runs/signoff.csv`` again with the same content, so ``git status`` showed no change after any of
the four runs. Release 1.2 is this run; its builds are the same as those of releases 1.0 and 1.1
(below), so it changes no figure and no view of them.

How it ran
----------

- 01:09 ``make -j2 signoff NUM_THREADS=7`` was started and stopped after a minute, in global
  placement of the bank, to run at ten threads; the build folder was emptied again.
- 01:10 ``make -j2 signoff NUM_THREADS=10`` at 715abf1 from the empty build folder. The make
  ended at 04:26 (3 h 16 min), with exit status 2 from the two flat-timing checks alone, which
  fail on their skew item (below). Every stage, the four sign-off runs with ``--record``, the
  four view sets and the other own checks passed.
- ``signoff run --release`` on each configuration, each started once its ``--record`` run had
  ended and beside the make, with the clone still at 715abf1: ``-j 4`` for the bank (02:07) and
  the bank ECO (02:33), ``-j 5`` for the top (03:28) and the top ECO (04:03).

Stage times, from the make's log (seconds; ten threads, two jobs side by side):

.. code-block:: text

   dedup_bank:      synth 9, floorplan 23, global_place 65, place 24, tree 87, cts 48, grt 92,
                    route 1147, finish 79, drc_repair 840, gds 5, views 20 to 30 each, kit_update 106
   dedup_top:       synth 12, floorplan 171, global_place 138, place 32, tree 54, cts 111, grt 164,
                    route 1040, finish 287, eco 1169, gds 12, kit_update 115
   dedup_bank_eco:  kit_eco 910, gds 6, views 24 to 37 each
   dedup_top_eco:   kit_eco (two sessions, one Vt round, two flat timings, one flat round, hold pass) 902 for its last session, gds 11
   sign-off runs (--record, -j 10): bank 01:53 to 02:00, bank ECO to 02:26, top 02:58 to 03:20, top ECO to 04:03

The same builds as releases 1.0 and 1.1
---------------------------------------

Every database of this run is byte-identical to the one of the release 1.0 run (bank, bank ECO,
top) or of the release 1.1 run (top ECO), although those were made at five and seven threads and
this one at ten:

.. code-block:: text

   sha256 (first 12)        this run        release 1.0 / 1.1 clone
   dedup_bank/6_final.odb   de926920afce    de926920afce
   dedup_bank_eco/6_final   1116b305b422    1116b305b422
   dedup_top/6_final.odb    6d62c34adbf0    6d62c34adbf0   (and every top stage from 1_synth.v to 5_route.odb)
   dedup_top/6_final.def    d19d12f7713f    d19d12f7713f
   dedup_top_eco/6_final.odb eaa2113de43f   eaa2113de43f
   dedup_top_eco/6_final.def 6e357113e28f   6e357113e28f

The view sets under ``build/views`` equal release 1.0's and 1.1's in content. The files that are
not byte-identical differ as follows: the SPEF files in their ``*DATE`` line alone; the GDS files
in the date fields of their library and structure records alone (compared record by record with
those fields left out); the bank's mode SDCs in the order of two ``set_timing_derate`` lines; and
the tops' Liberty views (FF, and SS of the top ECO) in the order of the two ``timing()`` groups of
``rst_core_n``, which has a setup arc to each clock (the sorted files are equal). The layout
pictures made from the final databases (``make bank-picture top-picture``) are byte-identical to
``runs/dedup_bank_final.png`` and ``runs/dedup_top_final.png``.

Sign-off runs
-------------

.. code-block:: text

   make -j2 signoff NUM_THREADS=10                                                          (715abf1)
   signoff run signoff/dedup_bank.toml -j 10 --record --out build/signoff/dedup_bank
   SIGNOFF PASS dedup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/dedup_bank_eco.toml -j 10 --record --out build/signoff/dedup_bank_eco
   SIGNOFF PASS dedup_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/dedup_top.toml -j 10 --record --out build/signoff/dedup_top
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff run signoff/dedup_top_eco.toml -j 10 --record --out build/signoff/dedup_top_eco
   PASS  frozen       6 of 6 items passed, 147 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dedup_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. code-block:: text

   signoff run signoff/dedup_bank.toml --release -j 4 --out build/signoff_release/dedup_bank          (715abf1)
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dedup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/dedup_bank_eco.toml --release -j 4 --out build/signoff_release/dedup_bank_eco  (715abf1)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dedup_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/dedup_top.toml --release -j 5 --out build/signoff_release/dedup_top            (715abf1)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dedup_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/dedup_top_eco.toml --release -j 5 --out build/signoff_release/dedup_top_eco    (715abf1)
   PASS  frozen       6 of 6 items passed, 92 s
           note: placement: frozen.except allows 4 changes
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dedup_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Without the two extra bench runs, which a ``--release`` run leaves out, coverage is 100% of lines
and branches in the bank and 99.7% of lines and 99.6% of branches in the top, and the mutant
scores are those of the make's runs (bank 93.3% / 95.0%, top 96.7% / 100%), so nothing was folded
into the bench's own runs.

=====================================  ==========  ==========  ==========  ==========
Figure (sign-off runs, 715abf1)        bank        bank ECO    top         top ECO
=====================================  ==========  ==========  ==========  ==========
setup WNS, func SS                     +17.0 ps    +14.3 ps    +27.2 ps    +14.6 ps
setup WNS, shift SS                    +8544.0 ps  +8507.4 ps  +1894.9 ps  +1820.2 ps
hold WNS, FF / SS                      +5.8 /      +6.4 /      +6.9 /      +8.1 /
                                       +2.0 ps     +2.7 ps     +34.7 ps    +35.2 ps
placed cells                           22,514      22,529      29,670      29,710
cells added / removed / resized /      n/a         16 / 1 /    n/a         44 / 4 /
moved                                              0 / 0                   342 / 0
changed cells (goal at most 10%)       n/a         0.075%      n/a         1.31%
nets routed again                      n/a         143         n/a         132
static IR, worst rail                  0.50%       0.50%       1.78%       1.78%
power, sustained workload              22.04 mW    22.10 mW    186.93 mW   187.83 mW
clock skew / insertion, own registers  24.4 /      25.6 /      30.6 /      33.1 /
                                       210.1 ps    214.6 ps    454.5 ps    478.6 ps
router markers, DRC errors             0, 0        0, 0        0, 0        0, 0
LVS                                    clean       clean       clean       clean
=====================================  ==========  ==========  ==========  ==========

Own checks (the make's second part)
-----------------------------------

.. code-block:: text

   make check-reset        reset_sim: PASS (RTL and netlist views, 0 unknown samples)
   make check-scan         scan_shift_sim: PASS (bank), scan_shift_sim: PASS (top, ten chains of 8 x 5,189,
                           6,280 and 192 flops, 0 mismatches)
   make check-levels       level_figures: PASS (SLVT bank 4.38%, top 4.04%; bank utilization at placement
                           53.20%; channels 11.898 um)
   make check-ir           ir_sum: PASS (VDD 0.4167% + 1.7796% = 2.1963%, VSS 0.4973% + 1.7534% = 2.2507%)
   make check-faults       check_faults: PASS (every own check caught its damaged input)
   make check-flat-timing  flat_timing: FAIL, on its skew item alone
     PASS func SS setup WNS 14.2 ps / hold WNS 33.0 ps / insertion 547.0 ps;  FAIL skew 124.4 ps (limit 100.0)
     PASS func FF setup WNS 239.5 ps / hold WNS 4.5 ps / insertion 408.8 ps / skew 95.7 ps
     PASS shift SS setup WNS 1894.9 ps / hold WNS 33.0 ps / insertion 547.0 ps;  FAIL skew 124.4 ps
     PASS shift FF setup WNS 2285.8 ps / hold WNS 4.5 ps / insertion 408.8 ps / skew 95.7 ps
   make check-eco          check-eco-levels PASS (0 banned at both levels), check-eco-scan PASS,
                           check-eco-reset PASS, check-eco-ir PASS (VDD 2.2017%, VSS 2.2574%),
                           check-eco-flat-timing FAIL, on its skew item alone
     PASS func SS setup WNS 9.4 ps / hold WNS 33.9 ps / insertion 562.4 ps;  FAIL skew 121.3 ps (limit 100.0)
     PASS func FF setup WNS 231.8 ps / hold WNS 2.2 ps / insertion 418.7 ps / skew 87.3 ps
     PASS shift SS setup WNS 1820.2 ps / hold WNS 33.9 ps / insertion 562.4 ps;  FAIL skew 121.3 ps
     PASS shift FF setup WNS 2232.3 ps / hold WNS 2.2 ps / insertion 418.7 ps / skew 87.3 ps
   signoff: some runs or checks failed, see above
   make: *** [Makefile:332: signoff] Error 1          (exit status 2)

The flat skew at SS (124.4 ps frozen, 121.3 ps after the kit-update ECO, limit 100 ps) is the
open item of ``signoff/pending`` (rows ``clock_skew`` and ``flat_timing``), with its three
attempts and its cause; this run made no fourth attempt.

What was not run
----------------

- No fourth attempt at the flat clock skew.
- The CI command was not run by hand for this record: the commit after 715abf1 changes records
  and the text of the two project rows of ``signoff/pending`` (which now name this run), and
  0983db7's CI dry run (``ci: 9 passed, 0 failed``) read the same scripts.
- The count of hold cells on the top's row inputs (812) was not taken again; the timing ECO's
  database that it counts is byte-identical to the one of the release 1.0 run.

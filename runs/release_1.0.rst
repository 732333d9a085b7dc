Release 1.0 run (45ffbe9)
=========================

``make signoff`` on a clean clone beside the working repository (``/work/dedup-release``), with
``build/`` a link to a folder that was empty when the run started, then ``signoff run
--release`` on each configuration with its own ``--out build/signoff_release/NAME``. The clone
was moved forward three times while the build went on; each move is listed below with the stages
that had run before it. The make redoes a stage when the content of its inputs changes (a sha256
stamp of each input), so every stage that ran before a move and was kept has the same inputs at
45ffbe9. The record says at which commit each sign-off run, view set and own check ran; the
commits from f8cba1a on differ only in ``signoff/pending`` (6c9872a) and in the ``Makefile``'s
order of the sign-off runs (45ffbe9), neither of which a stage reads.

How it ran
----------

- 09:47 ``make -j2 signoff NUM_THREADS=7`` at 4ef85da from the empty build folder. The bank was
  built, signed off and taken through its kit-update ECO at this commit, and the top through
  detailed routing. Two stops on the way (an out-of-memory kill of the bank's routing repair at
  11:09, and ``-j2`` changed to ``make -j3 signoff NUM_THREADS=5`` at 12:03) are described in
  ``release_run_3516edf.rst``.
- 12:48 moved to 3516edf (``flow/stages/eco.tcl``, the top's timing ECO), before the ECO stage
  started. The top's timing ECO, fill, extraction, GDS and kit-update measurement ran at 3516edf,
  and its kit-update ECO once (that build is replaced below).
- 15:36 moved to f8cba1a (``flow/stages/kit_eco.tcl``, ``flow/eco.mk``,
  ``flow/dedup_top/eco.tcl``, ``signoff/dedup_top_eco.toml``). ``make top-eco`` and ``make
  bank-eco`` were started side by side. The top's kit-update measurement ran again (its stamp
  hashes ``flow/dedup_top/eco.tcl``), then the top's kit-update ECO from its start. The bank's
  kit-update ECO ran again (its stamp hashes the shared stage script) and wrote a database
  byte-identical to the one of 3516edf (sha256 ``1116b305...``); the bank ECO's views were
  written again and came out byte-identical, so the top ECO's stamp, which hashes them, held.
- 16:51 ``make -j3 signoff NUM_THREADS=4`` at f8cba1a. The bank and the bank ECO passed (28 and 29
  passed). The top ECO's run failed its frozen check only on the two pending rows written for the
  3516edf ECO build, which no longer failed ("nothing fails under the pending row ...: remove the
  row"). The make was stopped at 17:33 with the top's and the top ECO's runs unfinished.
- 17:35 moved to 6c9872a (``signoff/pending`` without those two rows) and ``make -j3 signoff
  NUM_THREADS=4`` started again. No stage's inputs changed, so it ran the four sign-off runs,
  then the views and the own checks.
- 19:36 the tops' two runs had failed ``levels`` (below) and 45ffbe9 was made. The clone was
  moved to it, the make was stopped (the top's run had ended, the top ECO's was in DRC, and the
  make's second part, views and own checks, had not started), and both tops' runs were started
  again by hand with the make's own command at five threads each. The views and own checks were
  run by hand with the make's targets (below). The sign-off outputs that flat timing reads
  (``layout/final.v`` and ``parasitics/*.spef`` of both tops) were first copied to
  ``build/signoff_snap_6c9872a``, since a run empties its folder, and flat timing read them
  there.

Why the tops failed ``levels`` at 6c9872a
-----------------------------------------

.. code-block:: text

   SIGNOFF FAIL dedup_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
           fail dedup_bank: no run of its own has judged this GDS; see 'signoff help levels'

With ``-j3`` the make started ``signoff-bank``, ``signoff-bank-eco`` and ``signoff-top`` together,
and ``signoff-top-eco`` once a slot was free, before ``signoff-bank-eco`` had ended. A top's run
takes each bank copy's power and verdict from the bank's own run beside its output folder
(``build/signoff/dedup_bank/report.json``; the ``--release`` run of the top read
``build/signoff_release/dedup_bank/report.json``, which "says PASS"). The bank's run had emptied
that folder and was still running, so the top's run counted no bank: ``levels`` failed, power
read 10.58 mW (186.93 mW with the banks) and IR 0.47% (1.78%). The release run of 3516edf had
passed only because the top was still being built when the bank's run ended. 45ffbe9 makes
``signoff-top`` depend on ``signoff-bank`` and ``signoff-top-eco`` on ``signoff-bank-eco``.
Every other check of both runs passed.

Sign-off runs
-------------

.. code-block:: text

   make -j3 signoff NUM_THREADS=4                                          (6c9872a)
   SIGNOFF PASS dedup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dedup_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dedup_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   (dedup_top_eco stopped in DRC: failed levels as well, see above)

   signoff run signoff/dedup_bank.toml --release -j 4 --out build/signoff_release/dedup_bank          (f8cba1a)
   SIGNOFF PASS dedup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/dedup_bank_eco.toml --release -j 4 --out build/signoff_release/dedup_bank_eco  (f8cba1a)
   SIGNOFF PASS dedup_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/dedup_top.toml --release -j 4 --out build/signoff_release/dedup_top            (f8cba1a)
   SIGNOFF PASS dedup_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff run signoff/dedup_top_eco.toml --release -j 4 --out build/signoff_release/dedup_top_eco    (6c9872a)
   SIGNOFF FAIL dedup_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

   signoff run signoff/dedup_top.toml -j 5 --record --out build/signoff/dedup_top              (45ffbe9)
   signoff run signoff/dedup_top_eco.toml -j 5 --record --out build/signoff/dedup_top_eco      (45ffbe9)
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dedup_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The three ``--release`` runs at f8cba1a read the same files as they would at 45ffbe9: the
configurations, locked limits, constraints, RTL, benches and builds are the same, and
``signoff/pending`` differed only in two rows keyed to ``dedup_top_eco``. The top ECO's
``--release`` run failed ``record`` alone: ``runs/signoff.csv`` had no row for the build, since
its first ``--record`` run had not ended ("run once with --record, and commit it"). Its other 30
checks passed, ``frozen`` and ``goals`` among them. Its ``--record`` run at 45ffbe9 then wrote the row
(SIGNOFF PASS, 30 passed), which is committed with this record; a ``--release`` run of the top ECO
after that has not been made.

Without the two extra bench runs, which a ``--release`` run leaves out, coverage is 100% in the
bank and 99.7% of lines and 99.6% of branches in both tops, and the mutant scores are unchanged
(bank 93.3% / 95.0%, top 96.7% / 100%), so nothing was folded into the bench's own runs.

=====================================  ==========  ==========  ==========  ==========
Figure (sign-off runs)                 bank        bank ECO    top         top ECO
=====================================  ==========  ==========  ==========  ==========
setup WNS, func SS                     +17.0 ps    +14.3 ps    +27.2 ps    +11.7 ps
hold WNS, FF / SS                      +5.8 /      +6.4 /      +6.9 /      +8.1 /
                                       +2.0 ps     +2.7 ps     +34.7 ps    +35.2 ps
placed cells                           22,514      22,529      29,670      29,710
cells added / removed / resized /      n/a         16 / 1 /    n/a         44 / 4 /
moved                                              0 / 0                   49 / 0
changed cells (goal at most 10%)       n/a         0.075%      n/a         0.33%
nets routed again                      n/a         143         n/a         132
static IR, worst rail                  0.50%       0.50%       1.78%       1.78%
power, sustained workload              22.04 mW    22.10 mW    186.93 mW   187.82 mW
router markers, DRC errors             0, 0        0, 0        0, 0        0, 0
LVS                                    clean       clean       clean       clean
=====================================  ==========  ==========  ==========  ==========

The banks' figures are those of the make's runs at 6c9872a, the tops' those of their runs at
45ffbe9; the ``--release`` runs read the same figures (the frozen top's run at 6c9872a read the
same slack, cells, routing, DRC and LVS; its power and IR left the banks out, see above).

Kit-update ECO stages
---------------------

The bank's stage printed the same lines as in the release run of 3516edf (1 banned instance, 16
added, 1 removed, setup +13.2 ps SS and hold +3.8 ps FF in its own session) and wrote the same
database. The top's stage is in ``kit_eco_top.rst`` (section "On the signed-off top, release 1.0
run"): 4 banned instances split, 0 moved, one Vt round of 43 cells (-7.3 to +11.7 ps), 7 hold
buffers, 0 router markers.

Own checks
----------

Run by hand in the clone with the make's own targets, from 19:28 at 6c9872a (reset, scan, levels,
faults and the ECO's levels, scan and reset) and from 19:37 at 45ffbe9 (flat timing, IR); the
make was stopped before its second part (above); flat timing read the copies of the sign-off outputs
named above, with the make's own settings for the ECO build (``FLAT_NETLIST``, ``FLAT_SPEF`` and
the ECO bank's files, as ``make check-eco-flat-timing`` sets them):

.. code-block:: text

   make check-reset        reset_sim: PASS (RTL), reset_sim: PASS (netlist)
   make check-scan         scan_shift_sim: PASS (bank), scan_shift_sim: PASS (top)
   make check-levels       level_figures: PASS (SLVT bank 4.38%, top 4.04%; channels 11.898 um)
   make check-faults       check_faults: PASS
   make check-eco-levels   level_figures: PASS (bank 0 banned, SLVT 4.38%; top 0 banned, SLVT 4.03%, 29,710 cells)
   make check-eco-scan     scan_shift_sim: PASS (bank), scan_shift_sim: PASS (top)
   make check-eco-reset    reset_sim: PASS (netlist)
   flat timing, frozen     FAIL on skew alone:
     PASS func SS setup WNS 14.2 ps / hold WNS 33.0 ps / insertion 547.0 ps;  FAIL skew 124.4 ps (limit 100.0)
     PASS func FF setup WNS 239.5 ps / hold WNS 4.5 ps / insertion 408.8 ps / skew 95.7 ps
     PASS shift SS setup WNS 1894.9 ps / hold WNS 33.0 ps;  FAIL skew 124.4 ps
     PASS shift FF setup WNS 2285.8 ps / hold WNS 4.5 ps / skew 95.7 ps
   flat timing, ECO        FAIL on setup at SS and on skew:
     FAIL func SS setup WNS -40.3 ps, TNS -356.8 ps
     PASS func SS hold WNS 33.9 ps / insertion 562.4 ps;  FAIL skew 121.3 ps (limit 100.0)
     PASS func FF setup WNS 231.8 ps / hold WNS 2.2 ps / insertion 418.7 ps / skew 87.3 ps
     PASS shift SS setup WNS 1820.2 ps / hold WNS 33.9 ps;  FAIL skew 121.3 ps
     PASS shift FF setup WNS 2232.3 ps / hold WNS 2.2 ps / insertion 418.7 ps / skew 87.3 ps
   make check-ir check-eco-ir   (on the --record runs of 45ffbe9; the --release runs' reports give the same sums)
     PASS VDD: bank 0.4167% + top 1.7796% = 2.1963%;  PASS VSS: bank 0.4973% + top 1.7534% = 2.2507%   (frozen)
     PASS VDD: bank 0.4174% + top 1.7843% = 2.2017%;  PASS VSS: bank 0.4993% + top 1.7581% = 2.2574%   (ECO)

Flat setup of the ECO build
---------------------------

The worst flat path of the ECO build runs from the crossbar's ``spine_payload[36]`` register to
``u_bank3/in_key_q[36]``: the launching register is clocked at 539.0 ps, the bank's gated input
register at 443.6 ps (1554.6 - 1111), and the line runs through four RVT repeaters of 100 to 183
ps each (``u_crossbar/place13092`` to ``place13089``, BUFx2 and BUFx3) with the kit update's
wire capacitance, then the bank's input buffer (119.4 ps). Ten endpoints of ``u_bank3`` and
``u_bank7`` (``in_key_q``, ``in_offset_q``) are between -40.3 and -14.0 ps. None of them was among
the frozen build's ten worst (all row inputs, from +14.2 ps). The top ECO's own timing, with the
ECO bank's Liberty views, read +11.7 ps or more on every path, and the stage repairs and judges
only that timing. Next step: the ECO's Vt pass driven by flat timing of the ECO top over the ECO
banks, which would take these repeaters to LVT as it did the crossbar's cells on the top's own
paths.

Views
-----

``make views`` in the clone at 6c9872a, started by hand beside the make's sign-off runs once the tops' builds were done, wrote the two top sets (the two bank sets were already
built by the make): ``build/views/dedup_top`` and ``build/views/dedup_top_eco``, each with LEF,
Liberty at SS, TT and FF (each in its own session), netlist, SPEF per corner, SDC per mode, GDS
and pin order.

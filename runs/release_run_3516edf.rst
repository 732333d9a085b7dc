Release run of 3516edf
======================

``make signoff`` on a clean clone beside the working repository (``/work/dedup-release``), with
``build/`` a link to an empty folder, then ``signoff run --release`` on each configuration whose
build was done. The run started at 4ef85da and was moved to 3516edf before any stage that
3516edf changes had started (below). It had not finished when this record was written: the figures
below are those of the steps that ended, and the rest are listed as not run.

How it ran
----------

- 09:47 ``make -j2 signoff NUM_THREADS=7`` at 4ef85da from the empty build folder.
- 11:09 the bank's routing check and repair (``flow/stages/drc_repair.tcl``) was killed by the
  kernel when the machine ran out of memory (48 GB: this stage, a kit-update ECO and a timing ECO
  trial in the working build, and a top sign-off run, each 7 to 13 GB). The make went on to its
  second part, which started the same stage again; it was stopped at 11:20, and ``make -j2
  signoff NUM_THREADS=7`` was started again on the same build folder (the content stamps kept
  every finished stage). The working build's kit-update ECO was stopped to free memory.
- 12:03 with two jobs the bank's sign-off run and its kit-update stage held both slots while the
  top waited, so the make was stopped once more and started as ``make -j3 signoff
  NUM_THREADS=5``. The stopped sign-off run and kit-update stage ran again from their start.
- 12:48 the clone was checked out at 3516edf, whose only change against 4ef85da is
  ``flow/stages/eco.tcl``, the top's timing ECO. The top was then in detailed routing, and the
  ECO stage, the first to read the changed file, started at 13:13 and hashed the new file into
  its stamp. Every stage that ran after it belongs to 3516edf.
- ``signoff run --release`` on each configuration as its build was done, beside the make, with
  its own ``--out build/signoff_release/NAME``.

The rebuilt bank and bank ECO are the signed-off ones: their final DEFs are byte-identical to
those of the working build (bank of f115aea, and its ECO). The top's final DEF and netlist are
byte-identical to those of the trial of 3516edf's ECO in ``top_signoff_flat_rows.rst``; its
detailed route took 38 minutes at five threads.

Bank, frozen build
------------------

.. code-block:: text

   signoff run signoff/dedup_bank.toml -j 5 --record --out build/signoff/dedup_bank
   SIGNOFF PASS dedup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/dedup_bank.toml --release -j 4 --out build/signoff_release/dedup_bank
   SIGNOFF PASS dedup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +17.0 ps (func SS), hold +2.0 ps (SS) and +5.8 ps (FF), IR 0.50%, power 22.04 mW, 22,514
cells, 0 router markers, 0 DRC errors, LVS clean, mutants 93.3% / 95.0%, coverage 100%.

Bank, kit-update ECO build
--------------------------

.. code-block:: text

   kit_eco: banned instances before: 1 (AOI221x1_ASAP7_75t_R 1)
   kit_eco: changes: 16 added, 1 removed, 0 resized, 0 moved, 17 in all (0.08% of 22514 cells, limit 2251)
   kit_eco: router markers: 0
   kit_eco: after: setup SS 13.2 ps (tns 0.0), hold FF 3.8 ps (tns 0.0)
   kit_eco: banned instances after: 0
   signoff run signoff/dedup_bank_eco.toml -j 5 --record --out build/signoff/dedup_bank_eco
   SIGNOFF PASS dedup_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff run signoff/dedup_bank_eco.toml --release -j 5 --out build/signoff_release/dedup_bank_eco
   SIGNOFF PASS dedup_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +14.3 ps (func SS), hold +2.7 ps (SS) and +6.4 ps (FF) with the kit update's
capacitance, changed cells 0.075% (16 added, 1 removed, 143 nets rerouted), IR 0.50%, 22,529
cells.

Top, frozen build
-----------------

The timing ECO printed the same lines as its trial:

.. code-block:: text

   of them inputs beside a moved load: 89
   loads moved up their hold chains: 211
   chain buffers left without a load and taken out: 145
   nets routed again: 798
   router markers after the ECO: 0
   after: setup SS 26.3 ps (tns 0.0), hold SS 34.7 ps (tns 0.0), setup FF 236.2 ps (tns 0.0), hold FF 6.9 ps (tns 0.0)
   hold buffers on the row inputs after the ECO: 812
   row inputs after the route: 10 endpoints short of 42.0 ps, 12 cells taken to LVT, 0 still short
   after the slew pass: setup SS 27.5 ps (tns 0.0), hold SS 34.7 ps (tns 0.0), setup FF 236.2 ps (tns 0.0), hold FF 6.9 ps (tns 0.0)

The top's final DEF and netlist are byte-identical to those of the trial. Its sign-off run:

.. code-block:: text

   signoff run signoff/dedup_top.toml -j 5 --record --out build/signoff/dedup_top
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +27.2 ps (func SS), hold +6.9 ps (FF) and +34.7 ps (SS) in both modes, 29,670 cells, IR
1.78%, power 186.93 mW, port skew 15.1 ps, 0 router markers, 0 DRC errors, LVS clean, mutants
96.7% / 100%, coverage 100%. ``signoff run signoff/dedup_top.toml --release -j 3 --out
build/signoff_release/dedup_top`` had passed coverage, routing, gatesim and mutants and was in its
DRC check when this record was written, so it has no verdict.

Top, kit-update ECO build
-------------------------

``make top-eco`` (called by the make's ``signoff-top-eco`` goal) on this top with the ECO bank's
views:

.. code-block:: text

   kit_eco: banned instances before: 4 (AOI221x1_ASAP7_75t_R 4)
   kit_eco: before: setup SS -17.3 ps (tns -46.9), hold FF 7.3 ps (tns 0.0)
   kit_eco: banned cells swapped: 0, split: 4
   kit_eco: changes: 37 added, 4 removed, 6 resized, 2 moved, 49 in all (0.17% of 29670 cells, limit 2967)
   kit_eco: route stopped at u_output_fifo/fab_data\[158\]_reg/SE, net net17625 to be routed again   (run 1)
   kit_eco: nets routed again, with those that stopped the router: 96                                   (run 2)
   kit_eco: router markers: 0
   kit_eco: after: setup SS -7.3 ps (tns -7.3), hold FF 3.9 ps (tns 0.0)
   kit_eco: banned instances after: 0
   kit_eco: after Vt round 1: setup SS 3.5 ps (tns 0.0), hold FF 3.9 ps (tns 0.0)
   kit_eco: after Vt round 2: setup SS -5.0 ps (tns -7.6), hold FF 4.0 ps (tns 0.0)
   kit_eco: after Vt round 3: setup SS 10.3 ps (tns 0.0), hold FF 4.0 ps (tns 0.0)
   kit_eco: hold pass: 6 buffers on 6 endpoints
   kit_eco: hold pass: nets routed again: 11
   kit_eco: hold pass: router markers: 0

The second Vt round lost 8.5 ps of setup that the third won back; why is not yet understood. The
ECO's sign-off run (``signoff run signoff/dedup_top_eco.toml -j 5 --record``) started at about
15:15 and was still running when this record was written (its corners and grid checks had passed), so
the top's ECO build has no verdict, no ``--release`` run and no views. One of its checks had
already failed:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed, 172 s
           fail placement: 2 changes: u_merge._7567_ (was 304.02 150.66 R0, is 303.642 150.66 R0), u_merge._7921_ (was 303.318 155.25 MX, is 303.264 155.25 MX)
           fail listed: 1 frozen.except names that match no change: hold*

The ECO moved two unchanged cells in legalization (its own count says "2 moved"), and the
``hold*`` except entry, which the 4c8d08d top's ECO needed, matched nothing here. Both are listed
in ``signoff/pending``.

Own checks
----------

The make's second part (views and own checks) had not started. Run by hand in the clone, with the
make's own targets, on the release run's builds:

.. code-block:: text

   make check-flat-timing     (top of 3516edf over the bank, sign-off parasitics)
   PASS func SS setup WNS 14.2 ps, TNS 0.0 ps
   PASS func SS hold WNS 33.0 ps, TNS 0.0 ps
   PASS func SS clk_core insertion 547.0 ps (limit 595.0)
   FAIL func SS clk_core skew 124.4 ps (limit 100.0)
   PASS func FF setup WNS 239.5 ps / hold WNS 4.5 ps / insertion 408.8 ps / skew 95.7 ps
   PASS shift SS setup WNS 1894.9 ps / hold WNS 33.0 ps;  FAIL shift SS clk_core skew 124.4 ps
   PASS shift FF setup WNS 2285.8 ps / hold WNS 4.5 ps / skew 95.7 ps
   flat_timing: FAIL
   make check-scan            scan_shift_sim: PASS (bank), scan_shift_sim: PASS (top)
   make check-reset           reset_sim: PASS (RTL), reset_sim: PASS (netlist)
   make check-levels          level_figures: PASS (SLVT bank 4.38%, top 4.04%; channels 11.898 um)

Flat timing now fails on the clock skew alone (``clock_skew`` in ``signoff/pending``). Not run:
``make check-ir``, ``check-faults``, ``check-eco`` and the views, which need the top's ECO
sign-off run or come after it in the make.

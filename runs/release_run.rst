Release candidate run of 09d514a
================================

The candidate for release 1.0: ``make signoff`` on a clean clone of 09d514a beside the working
repository, with ``build/`` a link to an empty folder, then ``signoff run --release`` on the
configurations whose builds were done. The run did not finish within the session: the figures
below are those of the steps that ended, and the steps that did not are listed as such.

How it ran
----------

- 05:02 ``make -j3 signoff NUM_THREADS=5`` from the empty build folder. At five threads the bank's
  detailed route took 63 minutes (3,809 s) on the critical path.
- 06:16, after the bank's route, the make was stopped and started again as
  ``make -j2 signoff NUM_THREADS=10`` on the same build folder; the content stamps kept every
  finished stage. With two jobs the bank's sign-off run and its kit-update ECO held both slots
  while the top waited, so the bank's sign-off run was stopped after 11 minutes (make reports
  ``signoff-bank`` failed, status 143) and run again beside the make with the make's own command,
  ``signoff run signoff/dedup_bank.toml -j 3 --record --out build/signoff/dedup_bank``.
- 07:58 ``signoff run --release`` on ``dedup_bank`` and ``dedup_bank_eco``, beside the make.

The rebuilt bank is the signed-off bank: its final DEF is byte-identical to that of the bank of
f115aea, and the bank ECO's final DEF to that of the earlier ECO build. Detailed routing gave the
same marker counts in every iteration at five threads as at ten (8,574, 1,686, 1,229, 13, 1, 0).
The top's synthesis and detailed route are identical to those of the 4c8d08d top (same netlist,
835,022 um of wire, 345,022 vias), and its timing ECO printed the same lines as the trial in
``eco_slew_row_hold.rst``.

Bank, frozen build
------------------

.. code-block:: text

   SIGNOFF PASS dedup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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
   SIGNOFF PASS dedup_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off: setup +14.3 ps (func SS), hold +2.7 ps (SS) and +6.4 ps (FF) with the kit update's
capacitance, frozen 6 of 6 items, changed cells 0.075% (16 added, 1 removed, 143 nets
rerouted), IR 0.50%, 22,529 cells.

Release runs of the banks
-------------------------

.. code-block:: text

   signoff run signoff/dedup_bank.toml --release -j 3 --out build/signoff_release/dedup_bank
   SIGNOFF PASS dedup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/dedup_bank_eco.toml --release -j 3 --out build/signoff_release/dedup_bank_eco
   SIGNOFF PASS dedup_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release the record check compares the main figures with ``runs/signoff.csv`` (passed), and
the mutants are those of the design's own bench alone.

Top, frozen build
-----------------

The timing ECO printed the same lines as its trial (``eco_slew_row_hold.rst``): 75 loads moved,
40 repeaters, 615 nets routed again, 0 router markers, one driver taken to LVT after the route,
then setup SS +26.5 ps and hold FF +5.8 ps on its own extraction. The sign-off run:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 170 s
           fail pending/slew/*/SS: nothing fails under the pending row dedup_top:electrical:slew/*/SS: remove the row
   PASS  slack        36 of 36 items passed, 177 s
   FAIL  lvs          6 of 7 items passed, 1061 s
           fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 135.963 um, on M2 at 80.934 145.377 um, ...
   FAIL  routing      5 of 16 items passed, 1548 s
           fail rules/Min_Area/M2: 24775 in .../routing/violations.txt: ...
           fail rules/Corner_Spacing/M3: 2052 in .../routing/violations.txt: ...

   FAIL  drc          2 of 7 items passed, 3247 s
           fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: ...
           fail rule/M2.S.6: 249 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 1749 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           fail rule/V1.M2.EN.2: 21651 of 'enclosure of V1 by M2 on one side : 5nm' ...
           fail rule/V1.S.3: 9 of 'Min. corner-to-corner spacing between two V1 instances ...' ...
   SIGNOFF FAIL dedup_top (not signed off): 25 passed; failed: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack: setup +13.6 ps (func SS), hold +5.8 ps (FF) and +35.3 ps (SS), in both modes. Slew: no
pin over the 320 ps limit (the 4c8d08d top had 4); electrical fails only on the pending row that
no longer matches anything, which came out in 8027b69. Cells 29,815; power 186.94 mW.
``make check-levels`` on this build (run by hand beside the make): SLVT bank 4.38%, top 4.02%,
channels 11.898 um, 4 banned instances at the top and 1 in the bank (the ECOs take them out).

Routing, DRC and LVS fail on one fault of the timing ECO. Its new last step, the Vt swap of drivers
still near the slew limit, wrote the database, DEF and netlist again in the session that had
extracted the routed layout, and outputs so written lose the router's patches: the final DEF of
this top holds 3 patch rectangles where the 4c8d08d top's holds 50,888, and the GDS lacks nine
M2 shapes. The kit-update ECO stage had met the same loss before and writes its outputs ahead
of extraction for that reason. 8027b69 runs the swap in a session of its own that reads the
written layout and its SPEF and extracts nothing.

Top, kit-update ECO build
-------------------------

``make top-eco`` started from this top and stopped in detailed routing:

.. code-block:: text

   kit_eco: banned cells swapped: 0, split: 4
   kit_eco: after hold repair: setup SS 11.1 ps (tns 0.0), hold FF 8.2 ps (tns 0.0)
   kit_eco: changes: 36 added, 4 removed, 6 resized, 1 moved, 47 in all (0.16% of 29815 cells, limit 2981)
   kit_eco: nets routed again: 90
   Error: checkConnectivity break, net row1_key[107]
   dedup_top_eco: kit_eco failed, see build/dedup_top_eco/logs/kit_eco.log

``row1_key[107]`` is one of the nets whose wire the frozen top's ECO broke. The ECO build, its
sign-off run, the ECO views and the checks that read them did not run.

Own checks
----------

The make went on to its second part after the top's sign-off run failed. At the stop of the
session ``make check-reset`` had passed (RTL and netlist views: ``reset_sim: PASS`` twice) and
``scripts/scan_shift_sim.sh bank`` had passed; the top's scan shift, flat timing, IR sum, the fault
checks, the views and ``check-eco`` had not finished or not started, and the stop ended them.

Trial of 8027b69
----------------

8027b69's ``eco.tcl`` ran on a copy of the 4c8d08d top's route (``build/slewdev``, 5 threads)
beside the candidate. At the stop it had routed the top again (0 router markers) and written the
final DEF ahead of extraction with 50,055 patch rectangles; the Vt pass in its own session had
not run yet, so whether its outputs keep the patches is not shown.

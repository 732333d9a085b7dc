Top second pass: built on the bank's final views, routed clean, whole sign-off run, ECO and grid
===============================================================================================

Runs, on the bank of ``runs/bank_third_pass.rst``:

- a development top on the bank's abstract after global route (``BANK_VIEW_DIR`` a copy of
  ``build/dedup_bank/abstract``), used for the hold experiments below and stopped in detailed
  routing;
- ``make top-grt NUM_THREADS=5``, then ``make top-final top-gds top-picture NUM_THREADS=8`` (no
  ``ROUTE_END_ITERATION``) on the bank's final views, with the flow of 0d4da95;
- ``signoff run signoff/dedup_top.toml -j 8 --record`` on that database;
- the timing ECO (``flow/stages/eco.tcl``) on a copy of its final database;
- a model of the top's supply grid (below), then a rebuild from the floorplan with the flow of
  d17fcd5, whose figures are in the README.

Hold on the row inputs
----------------------

At the tree stage the top needs about 90 ps of hold on the row inputs at FF: the port budgets
count from a reference register at the mean clock arrival, and the ingress registers are clocked
up to 60 ps after it, with the 5% derate on both sides of a 450 to 600 ps insertion on top. Repair
inserted 3,524 hold buffers for 723 endpoints, and setup at SS fell to -102 ps. The same repair
with the fast corner alone loaded (a separate session on the tree-stage database) inserted 3,516
buffers and left setup at -106 ps, so the two-corner session does not over-repair; the buffers
cost about three times their fast-corner delay at the slow corner.

On extracted parasitics, though, the same paths keep far more hold than repair aimed at. On the
final database::

    row0_key[81] -> u_ingress0/skid_key[81]_reg/D   hold at FF  +99.5 ps (10 hold buffers)
    row0_key[81] -> u_ingress0/main_key[81]_reg/D   setup at SS -50.4 ps (the same buffers)

Repair works on estimated wires at the tree and global-route stages and puts in about twice
what extraction shows is needed. That is what the timing ECO takes back.

Detailed routing
----------------

As in the bank, the route converged when run to its end, here in 23 minutes at 8 threads::

    [INFO DRT-0199]   Number of violations = 11336.
    [INFO DRT-0199]   Number of violations = 1663.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The first pass had stopped after iteration 0 (11,245 markers). Decap cells fill the rows
(216,867 decaps and 260,917 fillers, against 2.29 million fillers before), and finishing took
6 minutes.

Final database of the first build (flow report, extracted)
-----------------------------------------------------------

30,559 cells, setup -50.4 ps at SS (TNS -952.9 ps), hold +21.2 ps at SS and -20.5 ps at FF
(TNS -30.9 ps), SLVT 3.84%, insertion 549.0 ps at SS.

Whole sign-off run of the first build
-------------------------------------

Passed: size, structure, design, placement, equiv, grid, parasitics, corners, crossings, macros,
coverage, bench, constrained, clocks (port skew included), exceptions, sdc, gatesim, power, lvs,
routing, rtl, mutants (96.7% all, 100% control). Failed::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 15 pins over; worst u_crossbar/_5590_/A 0.3835 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed
            fail hold/shift/FF: -0.01754 ns (at least 0), row0_key[98] to u_ingress0/skid_key[98]_reg/D
            fail setup/func/SS: -0.053192 ns (at least 0), row0_key[81] to u_ingress0/main_key[81]_reg/D;
                 69 of 14536 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.6609 % (at most 2.2), 25.6 mV at u_bank0 (82.107, 57.867)
            fail drop/VSS: 3.2947 % (at most 2.2), 23.1 mV at u_bank3 (550.827, 57.483)

Timing ECO
----------

On a copy of that final database (``BUILD=build/ecotest``), ``flow/stages/eco.tcl`` took 130 hold
buffers off the 61 setup-failing paths where every endpoint behind them kept 8 ps of hold at both
corners, and put 54 buffers ahead of the endpoints short of that margin. The changed nets routed
clean in four iterations (936, 60, 49, 0 markers)::

    before: setup SS -50.4 ps (tns -952.9), hold SS 21.2 ps, setup FF 215.5 ps, hold FF -20.5 ps (tns -30.9)
    after:  setup SS -38.5 ps (tns -116.7), hold SS 39.7 ps, setup FF 215.6 ps, hold FF 2.8 ps

What is left are five paths into the banks' inputs from the crossbar (``u_bank7/in_ptr[3]``
-38.5 ps), whose last wire to the bank pin alone takes 111 ps at SS; they have no hold buffers
to take out.

Supply grid
-----------

The drop in the sign-off run is at the banks' supply pins. A model of the top's floorplan
database (its grid built again by pdngen, each bank drawing its 22.08 mW, fed at the bump points
of ``[power]``, the kit's sheet and cut resistances) read 3.61% for the grid of that build, close
to sign-off's 3.66%, and for variants:

.. list-table::
   :header-rows: 1

   * - M7 landings (width / pitch, um)
     - M8 straps (width / pitch, um)
     - Drop
   * - 0.544 / 12.5
     - 1.6 / 25
     - 3.61%
   * - 1.6 / 12.5
     - 1.6 / 25
     - 3.16%
   * - 0.544 / 6.25
     - 1.6 / 25
     - 2.89%
   * - 0.544 / 12.5
     - 1.6 / 12.5
     - 2.48%
   * - 0.544 / 6.25
     - 1.6 / 12.5
     - 1.78%
   * - 0.544 / 6.25
     - 2.0 / 12.5
     - 1.65%

Wider M8 straps (3.2 um) are over the layer's 2.0 um maximum. The top was rebuilt with M7
landings every 6.25 um and M8 straps every 12.5 um, at the widths used before. The model is
an experiment of this pass and not one of the project's checks; sign-off's ir check judges the
rebuilt top.

Rebuild with the new grid, clock rule and ECO
---------------------------------------------

``make top-final top-gds top-picture NUM_THREADS=10`` from synthesis, on the flow of baea8dc
(setup.tcl's comment changed, so the top was rebuilt whole; the bank was not touched). At global
route: setup +2.9 ps at SS, hold +8.3 ps at FF, no overflow. Detailed routing converged in five
iterations (11,210, 1,926, 1,148, 13, 0 markers, 21 minutes). Finishing, then the ECO::

    before: setup SS -55.4 ps (tns -1075.8), hold SS 29.5 ps, setup FF 238.6 ps, hold FF -13.6 ps (tns -23.8)
    hold buffers to take off setup-failing paths: 141 on 59 endpoints
    endpoints short of hold: 40
    taken out 141 hold buffers, put in 42
    repair_design: 4 cells added
    nets routed again: 206
    router markers after the ECO: 0    (872, 50, 20, 0)
    after: setup SS -8.3 ps (tns -8.3), hold SS 40.5 ps, setup FF 240.0 ps, hold FF 5.8 ps

Final database after the ECO (flow report): 30,485 cells, SLVT 3.85%, insertion 556.1 ps at SS
(derate on both sides; 160.0 ps between the earliest and the latest sink, banks' views
included).

Whole sign-off run of the rebuilt top
-------------------------------------

``signoff run signoff/dedup_top.toml -j 10 --record`` (46 minutes; DRC on 410 of the 2,048
windows took most of it)::

    OPEN  slack        35 of 36 items passed, 382 s
            fail setup/func/SS: -0.0105 ns (at least 0), row0_key[59] to u_ingress0/main_key[59]_reg/D;
                 4 of 14536 endpoints miss, by 0.01416 ns in all
    FAIL  electrical   11 of 13 items passed, 366 s
            fail slew/func/SS: 2 pins over; worst u_spill_control/_1143_/C 0.3294 ns (at most 0.32),
                 u_spill_control/wire21571/Y 0.3237 ns (at most 0.32)
    PASS  ir           2 of 2 items passed, 1024 s
    FAIL  routing      5 of 6 items passed, 1209 s
            fail rules/Metal_Spacing/M6: 3 in .../routing/violations.txt: clock_trunk_1_net and
                 row0_key[41] at 0.804 156.832 um, ... row0_key[42], ... row0_key[43]
    PASS  drc          3 of 3 items passed, 2738 s
    SIGNOFF FAIL dedup_top (not signed off): 26 passed; failed: routing, electrical; open: slack

Figures: hold +6.75 ps at FF (func and shift), IR drop 1.78% (12.5 mV; the grid model had read
1.78%), power 187.43 mW, clock latency at the port registers 476 ps, port skew 24.6 ps, clock
slew 41.9 ps, 0 DRC errors on the drawn windows, LVS clean, coverage 100%, mutants 96.7% (all)
and 100% (control), 30,485 placed cells.

The hold buffers the ECO left on the failing row inputs are those the skid register's hold
needs; the two slew misses are 3% over, one on a buffer that the ECO's repair_design put in with
no margin; the spacing markers lie where the trunk, now three times the minimum width, passes
the row pins on the west edge. All three stand in ``signoff/pending`` with their next steps.

Own checks on this build
------------------------

- ``make check-flat-timing`` (top and eight banks with their own parasitics from the two
  sign-off runs): FAIL. Func at SS: setup -53.7 ps (TNS -932.4 ps), the worst path from
  ``u_crossbar/spine_payload[331]_reg`` into ``u_bank3/in_partition_q[0]_reg`` through the top's
  wire to the bank pin and the bank's own input hold buffers; hold +34.3 ps. Func at FF: hold
  +1.9 ps. Shift passes setup and hold at both corners. Insertion 566.4 ps at SS (limit 595);
  skew 138.4 ps at SS and 115.3 ps at FF (limit 100), from ``u_bank1/in_key_q[99]_reg`` (latest)
  to the output FIFO's words at the top (earliest).
- ``make check-ir``: PASS, bank 0.59% + top 1.78% = 2.38% on VDD, 0.62% + 1.76% = 2.38% on VSS.
- ``make check-scan``: PASS on all ten chains. ``make check-reset``: PASS on the RTL and the
  netlists. ``make check-levels``: PASS (top SLVT 3.85%, channels 11.898 um; banned cells of the
  kit update: bank 1, top 4). ``scripts/check_faults.sh``: PASS, every planted fault caught.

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

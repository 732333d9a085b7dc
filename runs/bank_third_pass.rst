Bank third pass: full detailed route, clean layout
==================================================

Runs: ``make bank-grt bank-abstract NUM_THREADS=8``, ``make bank-route NUM_THREADS=10`` (no
``ROUTE_END_ITERATION``), ``make bank-final bank-gds bank-views bank-picture NUM_THREADS=8``, then
``signoff run signoff/dedup_bank.toml -j 6 --record``, on commit 9681c07 (RTL of 3669f43), from
an empty build folder.

What changed since the second pass
----------------------------------

- RTL: the probe engine's forward-key select is one process a slice (3669f43), so that the
  four-state reset simulation can build the RTL view in Icarus 13. The bank bench passes on it
  (15 of 15 items).
- Scan: each chain's output port is driven by ``AND2(last QN, scan_en)`` in place of a buffer, so
  that ``scan_out`` is low out of shift, as in the RTL, and known after reset.
- Views: the timing views and the abstract leave ``scan_en`` free, so they keep the arc from the
  clock to ``scan_out``. With ``scan_en`` held at 0 the arc was gone, and the top's global
  placement stopped on eight unconstrained endpoints (``scan_out[0..7]``).
- Abstract: written from the database after global route, on the route's wires. Its clock tree
  path at SS is 225.1 ps, against 206.8 ps on placement estimates in the last pass; the final
  views of this pass give 213.5 ps.

Detailed routing
----------------

The second pass had stopped the router after its second iteration (1,996 markers), expecting it
not to end in a session. Run to its end here, the same kind of database converged in five
iterations and 30 minutes at 10 threads::

    [INFO DRT-0199]   Number of violations = 10963.    (iteration 0, 7:46)
    [INFO DRT-0199]   Number of violations = 1986.     (iteration 1, 9:40)
    [INFO DRT-0199]   Number of violations = 1584.     (iteration 2, 7:09)
    [INFO DRT-0199]   Number of violations = 36.       (iteration 3, 4:06)
    [INFO DRT-0199]   Number of violations = 0.        (iteration 4, 0:49)

So the markers of the second pass came from stopping the router early, not from the floorplan,
and the south channel between the meta macros needed no change. No antenna violation.

Final database (flow report, extracted)
----------------------------------------

22,618 cells (5,189 scan flops, 58 spares, 1,917 taps aside), utilization 55.5%, setup +39.1 ps
at SS, hold +36.1 ps at SS and +5.9 ps at FF. SLVT 4.31% of the cells (the clock tree). The
clock report of the final database::

    SS  insertion  238.8 ps, budget 220 ps
    SS  earliest   166.3 ps
    SS  skew        72.5 ps, budget 45 ps
    FF  insertion  152.6 ps, budget 220 ps
    FF  skew        45.9 ps, budget 45 ps

The insertion and skew at SS include the 5% derate on each side; they stay over the plan's bank
shares, and the earliest registers are still those behind the probe engine's entry clock gates.

Whole sign-off run
------------------

The first whole run failed only because the pending list still held the rows for routing, DRC
and LVS, which now pass::

    FAIL  routing      6 of 7 items passed, 346 s
            fail pending/*: nothing fails under the pending row dedup_bank:routing: remove the row

The rows were removed and the run repeated (its result is in the README and in
``runs/signoff.csv``). Figures of the first run, which the second repeats: setup +39.1 ps and
hold +5.9 ps (func and shift, FF), 0 router markers, 0 DRC violations on the 36 windows drawn
(13,106 markers in the rules that stock blocks break, not judged), LVS clean, IR drop 0.62%
(4.37 mV; the bank's share is 0.8%), power 22.08 mW (19.31 mW in the macros), port skew 17.9 ps,
coverage 100% of lines and branches, mutants 93.3% (all) and 95.0% (control); the survivors
are numbers 1, 8 and 106, as before.

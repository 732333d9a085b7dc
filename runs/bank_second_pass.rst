Bank second pass: spread placement, scan order by clock leaf, SLVT clock
=========================================================================

Runs: ``make bank-grt NUM_THREADS=8``, ``make bank-route NUM_THREADS=8 ROUTE_END_ITERATION=1``,
then ``make bank-views bank-gds``, on the bank RTL of commit 8e986b1 (unchanged since) with the
flow of commit c9f6a7c. A first run of the same flow with LVT clock buffers was stopped in its
third detailed-routing iteration, and a full detailed route of the SLVT database was stopped in
its fourth. Their figures are kept below for comparison.

Cause
-----

The first routing attempt (``runs/bank_cts_route.rst``) left 13,841 markers after the first pass
of detailed routing, mostly M2 end-of-line keep-outs in a north band at 60 to 76% cell density.
Two things made that band dense. Global placement at a target density of 0.62 packed the cells,
which fill only about 40% of the core beside the macros, into the middle and north of the core.
Then hold repair added 2,714 buffers, almost all on the scan chain where it crossed between the
gated and the free-running branches of the clock tree, about 80 ps apart.

Fixes
-----

- Target density 0.50, so that the cells spread over the open core.
- After the tree the chain is walked from ``scan_in`` and stitched again leaf by leaf: the 530
  clock leaves in U order of their centroids, the flops of each leaf in U order. Shift paths then
  stay on one leaf, except at the 529 leaf changes.
- A clock gate whose registers arrive on average more than 10 ps before the median free-running
  register gets a buffer ahead of its clock pin (10 buffers in the SLVT run).
- SLVT clock buffers. They took the insertion at the tree stage from 267.2 to 237.4 ps.
- Endpoints that ``repair_timing -hold`` leaves (RSZ-0064) get one buffer a round. The one such
  endpoint was ``reset_pipe_reg/D``, fed from ``rst_core_n`` and clocked 39 ps after the
  reference register of the port budgets, and took three buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (``runs/bank_cts_route.rst``)
     - LVT clock, this flow
     - SLVT clock, this flow
   * - tree: insertion / skew at SS
     - 276.5 / 82.7 ps
     - 267.2 / 68.7 ps
     - 237.4 / 63.1 ps
   * - repair after the tree: cells, hold buffers
     - 24,414, 2,714
     - 22,600, 208
     - 22,679, area +0.7%
   * - after the tree: setup SS / hold SS / hold FF
     - +26.6 / +34.7 / +6.2 ps
     - +15.5 / -40.1 / -38.2 ps (one endpoint)
     - +14.3 / +40.8 / +3.6 ps
   * - clock at SS after repair: insertion / skew
     - 273.8 / 81.6 ps
     - 
     - 235.5 / 62.4 ps
   * - global route: setup SS / hold FF, overflow
     - +11.9 / +8.0 ps, 0
     - +16.7 / -15.4 ps, 0
     - +16.1 / +8.1 ps, 0
   * - global route: wire, M2 / M3 use
     - 283,121 um
     - 320,855 um, 55.1% / 52.9%
     - 321,898 um, 55.1% / 52.7%
   * - detailed route: markers after iterations 0, 1
     - 13,841, not reached
     - 10,923, 1,986 (19 and 27 minutes)
     - 10,497, 1,996 (19 and 29 minutes)

The global-route use is given against the capacity left after the layer adjustments (M2 0.5,
M3 0.4, M4 0.2, M5 and M6 0.15).

Detailed routing
----------------

The full detailed route of the SLVT database went from 10,497 markers after iteration 0 to
1,996 after iteration 1 and 1,594 after iteration 2, at 19, 29 and 18 minutes. At that rate it
would not have ended in the session, so it was stopped, and the database was routed again with
``ROUTE_END_ITERATION=1``. That route keeps 1,996 markers, which the final database, its GDS and
the sign-off run carry::

    [INFO DRT-0199]   Number of violations = 1996.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
    EOL                  0    198     14      0     14      0      1      0
    Metal Spacing        4     41    218      0     29      0      8      0
    Recheck              2    171     97      0     10      0      0      0
    Short                0     74     31      0      8      0      1      0
    eolKeepOut           0    900     58      0     51      0      3      0

The markers in 20 um squares of the core (west to east, north row first) show where they are.
They gather between the two meta macros in the south half, where the write data and addresses
of all four macros and the meta macros' read data meet, and not in the north band as before::

       2   37   58   25   28   35   13    0
       2   36   51   34   88  102   15    0
       2   42   96  105   96  122   48    0
       3   18  142  112  186   36   30    0
       0    7  156   92  132   33   12    0

Final database
--------------

After fill and extraction (``6_final``): 22,695 cells, utilization 55.6%, setup +35.7 ps at SS,
hold +40.1 ps at SS and +4.9 ps at FF, insertion 232.5 ps and skew 64.0 ps at SS. SLVT is 4.33%
of the cells (the clock tree). No antenna violation.

What is still open
------------------

- The 1,996 routing markers. The next step is the south channel between the meta macros: wider
  (the meta macros moved toward the key macros or north), or a lower placement density there.
- Insertion (232.5 ps) and skew (64.0 ps) at SS stay over the plan's bank shares of 220 and
  45 ps. The tree builder delays the free-running registers with buffers at its root to meet the
  gated branches, and the gated registers are still the earliest.

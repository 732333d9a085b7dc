Top first pass: clock tree, global route and a time-boxed detailed route
=======================================================================

Runs: ``make top-route BANK_VIEW_DIR=build/views_dev/dedup_bank NUM_THREADS=6
ROUTE_END_ITERATION=0`` and the stages before it, on the frozen RTL of commit 8139e50 with the
flow of commit b3c2b7c. The bank is read from its abstract after the tree (``make
bank-abstract``, copied aside so that the top's build does not rebuild the bank), not from its
final views, so the top's spine is balanced to the estimated bank latency.

Clock tree
----------

The trunk, H-tree and spine tree are SLVT inverters now. The tree stage reports::

    clock: bank pins 407.8 to 409.4 ps, bank view 165.8 to 206.8 ps, spine target 594.9 ps

The bank pins were at 444.6 to 446.4 ps with LVT repeaters. The deepest bank sink is then at
about 409 + 207 = 616 ps at SS with the late derate on the top's part, against the 595 ps limit,
and the bank's final view is 26 ps deeper than its abstract (232.5 ps). The flat figure on
extracted parasitics is still open.

Row inputs: hold against setup
------------------------------

After the tree, setup missed by 167.9 ps (TNS -4,164 ps), all on the row inputs into the
ingress registers::

    row0_ptr[15] (in)  then 12 hold buffers, the port buffer and the lane select
    u_ingress0/main_ptr[15]_reg/D        -167.8   slack (VIOLATED)

The port budgets count from a reference register at the mean clock arrival, and OpenSTA gives
that reference no common-path credit, so a row register sees the whole early-late spread of a
600 ps insertion: about 100 ps of hold to fix at FF. Repair with both corners loaded put in
twice that: the same path had +119 ps of hold at FF afterwards, and each buffer costs three
times its FF delay at SS. In a separate session, taking hold buffers out of each failing path
from the endpoint back, while every pin they drove kept 8 ps of hold, removed 134 buffers and
took setup from -167.9 to -78.3 ps (TNS -381 ps) with hold at +7.5 ps. The same step inside the
clock-tree stage crashed the timer (a segmentation fault in its required-time search after the
netlist edits, with `remove_buffers` and with direct database edits), so it is not in the flow.

Global route
------------

Three faults were found and fixed:

- The stage read a per-layer adjustment list that the top did not define. The top now keeps a
  quarter of M2 to M5 and all of M6 and M7 free.
- The spine's H-tree ran on the same axis as the bank H-tree, and their inverters and
  double-width nets met at each node. Global routing ran 50 extra iterations and dropped the rule
  on ``clock_spine_half_1_0`` (GRT-0273). With the spine tree 8 um off the axis there is no
  overflow::

      Total          14983378       1494797            9.98%             0 /  0 /  0

- After repair the incremental route stopped::

      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (7, 233) usage=65533 limit=3300

  The stage then routes the whole design again, which gave no overflow.

Figures at global route (estimated parasitics): setup -40.9 ps at SS (TNS -46.7 ps), hold
-15.3 ps at SS and -30.7 ps at FF (TNS -110.9 ps), 30,574 cells, 921,637 um of wire, SLVT 4.0%.

Detailed route and final database
---------------------------------

Time-boxed to iteration 0 (``ROUTE_END_ITERATION=0``, 23 minutes at 6 threads), so the layout
keeps the router's markers::

    [INFO DRT-0199]   Number of violations = 11245.

Fill put 2,291,018 filler cells into the sparse top, and finishing took 18 minutes. The final
flow report on extracted parasitics gives setup -27.8 ps at SS (TNS -603.0 ps), hold -33.1 ps at
SS and -52.9 ps at FF (TNS -274.5 ps), and 573.7 ps of insertion to the top's own registers at
SS, 60 ps less than the estimate after the tree: the trunk and H-tree run at double width on M6
and M7, which the estimate does not know.

What is still open
------------------

- Row-input hold and setup. The next step is to repair hold one corner at a time, as sign-off
  times it, or to trim the hold buffers by a step that the timer survives.
- Insertion to the deepest bank sinks, over 595 ps by about 20 to 45 ps before extraction.
- The routing markers of the time-boxed route.
- The top balanced to the bank's abstract, not to its final views.

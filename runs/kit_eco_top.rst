Kit-update ECO of the top
=========================

The signed-off top was being rebuilt while this stage was written, and it was not ready in time,
so every figure below comes from a stand-in: a finished top of the same day's build taken before
its timing ECO (``flow/stages/eco.tcl``), copied under ``build/top_eco_dev``. The stand-in is not
the signed-off top, and the ECO has not run on the signed-off top. Runs, in order:

- ``flow/stages/kit_update.tcl`` on the stand-in (``BUILD=build/top_eco_dev``, the frozen bank's
  views), as ``make top-kit-update`` runs it;
- ``flow/stages/kit_eco.tcl`` on the stand-in with the ECO bank's views at 6 threads, three runs
  (the first stopped by us in routing, the other two run again after status 3 as ``make top-eco``
  does), the last one with its GDS streamed as the rule streams it;
- ``scripts/level_figures.tcl`` (``make check-levels``) with ``TOP_ODB`` set to the stand-in
  before and after the third run, the bank databases left out, ``BANNED_LIMIT=0`` after;
- ``signoff run`` with a copy of ``signoff/dedup_top_eco.toml`` whose database paths point at the
  stand-in, whose ``files.synth`` is the stand-in's own final netlist and whose ``[frozen]``
  exception also names the six cells that the legalizer shifted, 6 cores, no ``--record``. It was
  stopped in DRC once routing and LVS had failed (below).

What the ECO does
-----------------

The kit update bans the smallest drive of each SLVT family and every AOI or OAI cell with more
than four inputs, and raises wire capacitance by 15% on M1 to M4 and 8% on M5 to M7. The bank's
ECO (``kit_eco_bank.rst``) also raised the bank's clock insertion, which the top has to follow.
The stage starts from the top's final database, timed with the SPEF that the kit-update
measurement extracted with the updated rules, and with the ECO bank's views in place of the
frozen ones.

- The spine's registers are clocked at the banks' pins plus the middle of the bank's own
  insertion. The ECO views put that middle 4.1 ps later at SS, so the stage tries each level of
  the spine's clock tree one Vt slower and keeps the level whose step comes nearest. Both first
  inverters of the spine's H-tree went from SLVT to LVT::

      bank insertion at SS 196.5 ps in the views built with, 200.6 ps now, +4.1 ps
        clock_spine, 1 cells one Vt slower: +18.4 ps
        clock_spine_half_*_0, 2 cells one Vt slower: +3.4 ps
        clock_spine_half_*_1, 2 cells one Vt slower: +2.9 ps
        clock_spine_column_*, 4 cells one Vt slower: +5.4 ps
        clock_tap_*, 21 cells one Vt slower: +10.4 ps

- The four banned instances are ``AOI221x1_ASAP7_75t_R`` cells, which have no allowed twin, so
  each is split into an ``AND2x2`` and an ``AOI211x1`` as in the bank.
- ``repair_design`` buffers the 30 nets over the slew limit, setup repair runs in Vt steps and
  hold repair with the RVT delay cells, with the banned masters excluded throughout. On the top
  the hold pass undid the setup repair on the crossbar's lines into the east banks (from +10.1 to
  -20.4 ps on the stage's own timing), so the top repairs setup once more after hold, by sizing
  and Vt alone.
- Unchanged cells are locked while the new and resized ones are legalized. The nets whose pins
  changed and the nets of resized or moved cells are routed again, except those of a cell that
  only changed Vt in place, which keeps its pin shapes.
- After fill the stage writes its outputs and extracts them with the updated rules. While the
  extracted setup slack at SS is short of the 10 ps margin, it stops with status 4 and make runs
  its Vt pass (below).

Why the Vt pass is needed
-------------------------

Repair times each net that it touches on placement estimates, and reading the SPEF again does not
bring the extracted values back. On the crossbar's long lines into the banks the estimate reads a
quarter less wire capacitance than extraction (19.8 against 27.3 fF on the output of
``u_crossbar/place14519``). The second full run, without the pass, reported +10.1 ps before
routing and ended at -33.4 ps once extracted::

    after repair, new nets estimated: setup SS 10.1 ps (tns 0.0), hold FF 8.0 ps (tns 0.0)
    after: setup SS -33.4 ps (tns -79.9), hold FF 6.5 ps (tns 0.0)

A Vt swap keeps the footprint and the wires, so it can be judged on extracted timing without
another route. The pass takes every cell of the paths within the margin one Vt faster, except
registers and cells with under 16 ps of hold slack, and extracts again. In the third full run one
round of 164 swaps brought the stand-in to the margin::

    Vt round 1 on extracted timing: 164 cells one Vt faster
    after round 1: setup SS 10.0 ps (tns 0.0), hold FF 6.5 ps (tns 0.0)

That run made the swaps in the stage's own session, after its extraction, and wrote the
outputs again. The stage's first lines warn that extraction takes the router's patches off the
wires, and sign-off showed it on every net, not only on the changed ones::

    FAIL  routing      5 of 21 items passed, 1627 s
            fail rules/Min_Area/M2: 24315 in .../routing/violations.txt: _00_ at 130.509 158.175 um, ...
    FAIL  lvs          6 of 7 items passed, 881 s
            fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 131.877 um, ...

The pass now runs in a session of its own (``KIT_ECO_PASS=vt``) on the outputs that the main
session wrote before extracting, and writes its own outputs before its own extraction, one
session a round. This version has run once, on a copy of the third run's outputs, whose wires had
already lost their patches. A fresh session read +6.8 ps there, where the third run's own session
had read +10.0 ps, and one round of 40 swaps (hold buffers and input buffers of the row inputs,
and AO21 cells of ``u_ingress1``) brought it to +10.3 ps with hold at FF unchanged at +6.5 ps. The
new version has not been through a full run and a sign-off run.

Routing
-------

In every full run detailed routing stopped in its first pass on a scan-enable pin that the ECO
had not touched::

    [ERROR DRT-1231] Pin u_merge/g_bank\[5\].g_entry\[1\].stored\[117\]_reg/SE does not have access point

The stage's first version destroyed that net's wire and called ``detailed_route`` again in the
same session. That second route found 11,818 markers after its first pass, where the first route
had 1,310 at 90%, and we stopped it in its second pass. The second call appears to start from the
first one's partial routes. The stage now writes the net to ``reports/6_kit_eco_access_nets.txt``
and stops with status 3, and make runs it again, which destroys that net's wire before its first
route. In the third run the stage stopped after 10.5 minutes, and its second run routed clean in
four passes (1,834 markers after the first, none after the last), 41.5 minutes for both at 6
threads.

Result on the stand-in
----------------------

=====================================  ===============================  ===============================
Figure                                 stand-in before the ECO          third run, after the ECO
=====================================  ===============================  ===============================
banned instances                       4 (``AOI221x1_ASAP7_75t_R``)     0
setup WNS, SS, updated capacitance     -21.8 ps                         +10.0 ps
hold WNS, FF, updated capacitance      -3.9 ps                          +6.5 ps
instances added / removed              n/a                              115 / 4
instances resized / moved              n/a                              43 before routing, 164 Vt
                                                                        swaps after / 6
changed instances                      n/a                              about 1.1% (goal at most 10%)
nets routed again by the stage         n/a                              324
cells (without taps and fill)          29,627                           29,738
SLVT share                             4.06%                            4.05%
router markers                         n/a                              0
sign-off, stand-in copy                not run                          stopped in DRC: routing and
                                                                        LVS fail (patches lost)
=====================================  ===============================  ===============================

The banned counts, cells and SLVT shares come from the level figures (``top_banned_cells 4``
before, ``PASS top 0 banned instances (limit 0)`` after). Both timing columns are the stage's own
two-corner sessions with the ECO bank's views (the
kit-update measurement, with the frozen views, reads -22.9 ps and -7.6 ps before). Sign-off's
timing checks on the third run's outputs passed (slack 36 of 36, electrical 13 of 13, clocks 16 of
16), as did frozen, equivalence, crossings, placement, grid, IR and power. The stand-in lacks the
frozen flow's timing ECO, which is why it starts further from closure than the signed-off top.

On the signed-off top, release 1.0 run
--------------------------------------

``make top-eco`` at f8cba1a in the release 1.0 run (``release_1.0.rst``), on the top that is
signed off there, with the ECO bank's views, five threads. f8cba1a changed two things against the
first run on the signed-off top (release run of 3516edf, ``release_run_3516edf.rst``), whose
frozen check had failed on two cells that the legalizer shifted (``u_merge/_7567_`` by 0.378 um,
``u_merge/_7921_`` by 0.054 um):

- The cause: both were cells that repair had upsized (``NAND3x1`` to ``NAND3x2``, ``OR4x1`` to
  ``OR4x2``), and the stage locked only the cells whose master was unchanged, so the resized ones
  were legalized with the one-site placement padding. ``_7567_``'s new size overlapped a clock
  buffer; ``_7921_``'s fitted, but one site short of the padding beside ``_7593_``. A probe on the
  signed-off database with the two new masters, every cell locked, gave ``DPL-0011 Padding check
  failed`` on ``_7921_``. Now every cell of the signed-off database is locked, resized ones too,
  and a resized cell whose new size would overlap a neighbour's padded outline takes its old size
  one Vt faster instead.
- The second Vt round of the 3516edf run took three of the top's clock inverters one Vt faster and
  setup fell from +3.5 to -5.0 ps. The Vt rounds now leave cells on clock nets alone.

Its report (``build/dedup_top_eco/reports/6_kit_eco.rpt``):

.. code-block:: text

   banned instances before: 4 (AOI221x1_ASAP7_75t_R 4)
   before: setup SS -17.3 ps (tns -46.9), hold FF 7.3 ps (tns 0.0)
   banned cells swapped: 0, split: 4
   repair_design: 22 cells added
   hold repair: 4 cells added
   after repair, new nets estimated: setup SS 10.6 ps (tns 0.0), hold FF 8.1 ps (tns 0.0)
     u_merge/_7567_ NAND3x2_ASAP7_75t_R does not fit in place: NAND3x1_ASAP7_75t_L instead
     u_merge/_7921_ OR4x2_ASAP7_75t_R does not fit in place: OR4x1_ASAP7_75t_L instead
   changes: 37 added, 4 removed, 6 resized, 0 moved, 47 in all (0.16% of 29670 cells, limit 2967)
   nets routed again, with those that stopped the router: 88
   router markers: 0
   after: setup SS -7.3 ps (tns -7.3), hold FF 3.9 ps (tns 0.0)
   banned instances after: 0
   Vt round 1: 43 cells one Vt faster
   after Vt round 1: setup SS 11.7 ps (tns 0.0), hold FF 3.9 ps (tns 0.0)
   hold pass: 7 buffers on 7 endpoints
   hold pass: router markers: 0
   after the hold pass: setup SS 11.7 ps (tns 0.0), hold FF 8.1 ps (tns 0.0)

The first route stopped on ``u_output_fifo/fab_data[158]_reg/SE`` (DRT-1231, net ``net17625``)
as in the 3516edf run, and the second routed clean. One Vt round was enough (three before). The
stage took 29.9 minutes for its last main session, plus the first session's 12 minutes up to the
router's stop, the Vt round and the hold pass.

The ECO build's ``--release`` sign-off run at 6c9872a (``signoff run
signoff/dedup_top_eco.toml --release -j 4 --out build/signoff_release/dedup_top_eco``) passed
every check but ``record``, which needs the build's row in ``runs/signoff.csv`` from a ``--record``
run, and no ``--record`` run of this build had ended yet:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 4 changes
   PASS  goals        3 of 3 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for dedup_top_eco: run once with --record, and commit it
   SIGNOFF FAIL dedup_top_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Its ``--record`` run at 45ffbe9 (``signoff run signoff/dedup_top_eco.toml -j 5 --record --out
build/signoff/dedup_top_eco``, the make's command) then passed and wrote the row::

   SIGNOFF PASS dedup_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing of this build over the ECO banks misses setup at SS by 40.3 ps on the crossbar's
lines into two banks, which the stage's own timing does not see (``release_1.0.rst``).

=====================================  ===============================
Figure (sign-off, ``--release`` run)   top after the kit-update ECO
=====================================  ===============================
banned instances                       0 (4 before), ``make check-eco-levels``
setup WNS, SS, updated capacitance     +11.7 ps (func), +1820.2 ps (shift)
hold WNS                               +8.1 ps FF, +35.2 ps SS
cells added / removed / resized        44 / 4 / 49
cells moved                            0
nets routed again                      132
changed cells                          0.33% (goal at most 10%)
placed cells                           29,710
static IR, worst rail                  1.78%
power on the sustained workload        187.82 mW (186.93 mW frozen)
clock skew, top's own registers        33.1 ps; insertion 478.6 ps
routing, DRC, LVS                      0 markers, 0 errors, clean
=====================================  ===============================

Flat rounds, release 1.1 run
----------------------------

The release 1.0 build met the top's own timing (+11.7 ps) and missed flat setup at SS by 40.3 ps
(TNS -356.8 ps) on the crossbar's lines into ``u_bank3`` and ``u_bank7``. The top's own timing
reads a bank through its Liberty view, whose setup arc at an input pin is the bank's input path
less its capture clock, computed without the bank's derates; the top derates the view's delay
arcs, not its setup arcs. Flat timing derates the bank's input path late and its capture clock
early, and on these lines the difference was about 52 ps. The stage repaired only the timing
that it read.

Flat rounds (95b072c; ``flow/eco.mk``, ``flow/stages/kit_eco.tcl``, ``scripts/flat_timing.tcl``):
after the Vt rounds, make runs ``scripts/flat_timing.tcl`` on the stage's outputs (func at SS,
the ECO top's netlist and its own extraction with the updated rules, over the ECO bank's netlist
and SPEF from its views). With ``FLAT_SETUP_PINS`` set, the session writes the output pins of the
top's data cells (outside the banks and the clock network) on the worst path to each endpoint
under 10 ps. The stage's flat pass (``KIT_ECO_PASS=flat``) takes those cells one Vt faster under
the Vt pass's rules (no register, no clock cell, no banned twin, FF hold slack of at least 16 ps
at the pin), extracts again, and make times flat again, at most four times. A session that writes
no list stops the stage; an empty list ends the rounds.

A probe first: on a copy of the release 1.0 ECO build, OpenSTA's ``replace_cell`` on the data
cells of the failing paths moved flat setup from -40.3 to +0.1 ps. The flat timing of that build
on the stage's own extraction read -40.3 ps, TNS -356.8 ps, the same as on sign-off's
extraction, so the stage's flat timing serves as the judge of its rounds. The first probe also
took clock cells on the launch paths faster (the paths' pin lists include the propagated clock
network); the script leaves pins that a clock reaches out of its list.

``make top-eco`` at 95b072c and again at 9a28461 (the same database; ``release_1.1.rst``):

.. code-block:: text

   dedup_top_eco: kit_eco, flat timing 1
   FIGURE flat_setup_wns_ps_func_SS -40.3
   FIGURE flat_setup_tns_ps_func_SS -356.8
   setup paths under 10 ps: 48 endpoints, 325 output pins of the top's cells in build/dedup_top_eco/flat/round1/pins.txt
   dedup_top_eco: kit_eco, flat round 1
   dedup_top_eco: kit_eco, flat timing 2
   FIGURE flat_setup_wns_ps_func_SS 10.7
   FIGURE flat_setup_tns_ps_func_SS 0.0
   setup paths under 10 ps: 0 endpoints, 0 output pins of the top's cells in build/dedup_top_eco/flat/round2/pins.txt
   dedup_top_eco: kit_eco, hold pass

   flat round 1: 294 cells one Vt faster
   after flat round 1: setup SS 24.2 ps (tns 0.0), hold FF 3.9 ps (tns 0.0)
   hold pass: 7 buffers on 7 endpoints
   after the hold pass: setup SS 24.2 ps (tns 0.0), hold FF 8.1 ps (tns 0.0)

The 294 cells went from RVT to LVT but for three that were LVT already (to SLVT): 95 BUFx3, 56
BUFx2, 41 AO21x1, 36 BUFx5, 28 NOR2x1, 13 INVx4 and 25 others: the repeaters and the
crossbar's NOR2/AO21 select logic on the 48 endpoints' paths. No footprint or wire changed, so
nothing was routed again for them. The top's SLVT share is 4.04% (4.03% in release 1.0).

Both new failure paths were run once on a copy of the build (scratch folder, not committed):
the flat session with ``FLAT_SETUP_MARGIN=abc`` ended ``session: FAIL: FLAT_SETUP_MARGIN is
'abc', not a number of ps`` (exit 1) and wrote no pin list, which stops the stage; the flat pass
given a list with one unknown pin stopped with ``kit_eco: 1 pins of the flat paths are not in the
database, first no_such_cell_4711/Y`` (exit 1) before changing anything.

Sign-off of that build (``release_1.1.rst``): SIGNOFF PASS, 30 passed; setup +14.6 ps at SS
(the stage's own timing reads +24.2 ps), hold +8.1 ps FF and +35.2 ps SS; 44 added, 4 removed,
342 resized, 0 moved, 1.31% of cells changed; 187.83 mW. Flat timing (``make
check-eco-flat-timing``): func SS setup +9.4 ps (was -40.3 ps), hold +33.9 ps SS and +2.2 ps FF,
every mode and corner met; the check fails on the skew item alone (121.3 ps at SS), as on the
frozen build.

Earlier items, as they stood before the release 1.0 run
-------------------------------------------------------

- The ECO has not run on the signed-off top, and ``signoff/dedup_top_eco.toml`` has not been run
  as written. Its ``[frozen]`` exception lists the four removed cells by their names in the
  stand-in, which come from the same synthesized netlist. The legalizer shifted six resized cells
  in the stand-in. The stage prints the cells that it moves, and those of the signed-off top's run
  must join the exception list before its sign-off run.
- ``flow/stages/kit_eco.tcl`` is hashed into the bank's ECO stamp, so ``make bank-eco`` now runs
  the bank's stage again. Every new step is taken only when the top's own settings ask for it,
  and the changed retry runs only after a route has stopped, which the bank's did not, so the
  bank's result should not change. The bank's stage was not run again. ``make top-eco`` reads the
  ECO bank's views without making them, which keeps it from starting the bank's stage.
- The ECO top's views (``make top-eco-views``), flat timing, the scan and reset simulations and
  the summed IR check were not run on it.

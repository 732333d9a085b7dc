Output FIFO reset handshake: the top laid out again
===================================================

The run is one ``make -j2 signoff NUM_THREADS=8`` on a clone of the repository from an empty
build folder, started at 16:30 at 7ba3f40 (the RTL change). The clone was moved to be9723d and
then 8dd5aa3 while it ran. Those commits change the bench, the top's sign-off configurations and
documents, none of which is an input of a flow stage, and every sign-off run of the make ran at
be9723d or later (the top's crossing entries and extra bench runs are in be9723d). ``signoff run
--release`` ran on each configuration once its ``--record`` run had ended.

The make was stopped at 21:55, in the top ECO's first hold pass, when every run on the machine
ended. The rest was run later on the same clone and build folder, with the make's own commands:

- the top ECO's hold passes;
- its GDS and sign-off runs;
- the make's second part (views and own checks).

Two faults of the project showed on the way, and the clone was moved to the commits that mend
them:

- c0ea5c1 names the new top's banned cells in the top ECO's configuration.
- 05fa81b adds the ECO's respace pass to ``flow/stages/kit_eco.tcl``, and b7052a5 gives it the
  form that worked.

The first changes no flow input. The second adds a pass at the end of the top ECO's stage and
leaves its earlier passes as they were, so the passes that had run stand (below).

The fault
---------

The FIFO's read side cleared its pointer at every reset of either pin, and its write side
cleared its own only at a ``clk_core`` edge. Nothing made the read side wait for the write side.
When a reset ended before a core edge had cleared the write pointer, the read side compared a
zero read pointer with the old write pointer and read the old words a second time. In test mode a
``rst_fabric_n`` pulse between two core edges did it on every seed, and in functional mode any
short reset did it once ``clk_core`` was slower than about twice ``clk_fabric``. Survivors, spill
rows and the marker of a closed pass then left the port again, also after a reset of both
domains, which writes no marker.

The bench runs written for it fail on the FIFO of e3363f5 (first lines of each):

.. code-block:: text

   +test=fifo_reset_test_mode +seed=1: ERROR word 03c24800466f38c390160140981615815a68bf937f1 left the fabric port again, the host took it at fabric cycle 980
   +test=fifo_reset_slow_core, part a: ERROR end-of-pass marker 2000...000 without a drain, a repeat of the marker taken at fabric cycle 3744
   +test=fifo_reset_slow_core, part b: ERROR end-of-pass marker 2000...000 without a drain, after a reset of both domains together, which writes none, a repeat of the marker taken at fabric cycle 3744
   +test=fifo_reset_slow_core, part c: ERROR word 005248004e3e33ec3791cc3da746be1cc45fe86cb56 left the fabric port again, the host took it at fabric cycle 2273
   coverage (signoff run --only coverage, old FIFO, new bench): run test=fifo_reset_test_mode,seed=15 of dedup_tb does not pass: BENCH FAIL 8 errors

The fix
-------

The read side never clears its pointer (7ba3f40, ``rtl/dedup_output_fifo.sv``). A reset of either
pin sets ``read_reset_seen`` asynchronously in the fabric domain, which stops reading. The core
domain, after its own reset or on seeing that flag, holds the merge's room flag at 0, waits 4
cycles for the words on their way, and raises a request. The read side copies the synchronized
write pointer while it sees the request, through five flops against the pointer's two, and the
core domain writes again only once the answer has fallen. Only the rise of a request clears the
flag, because the tail of a request from before a reset must not end the stop; a first version
that cleared it on any cycle of the request failed a scratch stress run of the FIFO alone on this
case (a core pulse during the handshake's last phase).

That scratch stress run, not committed, drove the FIFO alone with a writer like the merge:
random resets of either pin or both, 10 ps to 5 ns wide, ``clk_core`` from 0.3 to 4.8 ns,
``clk_fabric`` 1.0 ns or 0.3 to 4.8 ns, and ``test_mode`` random. It checked that every word
leaves once, in order, and that no word written before a reset's pin fell is read after it. The
FIFO of e3363f5 failed 21 of 30 seeds; this one failed none of 260, apart from three seeds in
which a pin falls exactly on a fabric edge, where the checker's order of events is undefined.

With the fix the four new runs pass, as do the twelve bench runs, ``drain_beside`` and
``marker_reset``, and the four-state reset simulation on RTL. Coverage passes with every run
(one branch left: a request that waits in the drain state for the previous answer to fall); by
the twelve runs alone, which bind at a release, lines are 99.3% and branches 98.8%. Mutants are
96.7% of all and 100% of control, with the same one survivor as before.

Layout
------

The bank's inputs are unchanged, and its builds came out with the release 1.3 figures:

.. code-block:: text

   SIGNOFF PASS dedup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dedup_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dedup_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (--release)
   SIGNOFF PASS dedup_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults             (--release)
   SIGNOFF PASS dedup_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top was built again from synthesis. Its crossing check passed with the handshake's entries
(9 items). At global route it read setup +23.1 ps at SS and hold +8.1 ps at FF. The timing ECO's
full route then moved hold at FF to -34.9 ps (TNS -2901.5 ps), nearly all of it on the D pins of
the merge's output register ``u_merge/fifo_data``, which is clocked through a gated tap at the
east end of the spine; release 1.3 had 11 endpoints there. Hold round 1 put 472 buffers on 205
endpoints, routed them with 0 markers, and left hold at FF +6.0 ps and setup at SS +9.2 ps
(``build/dedup_top/reports/6_eco.rpt``). Why the route moved those registers' clock was not
examined in that run; their clock arrives late (below). The stage took 110 minutes, against about 40 in release 1.3.

=============================================  ========================  ===============================
Figure                                         release 1.3 (ae1a23f)     handshake run (8dd5aa3)
=============================================  ========================  ===============================
top sign-off                                   PASS 29, --release 30     PASS 29, --release 30      
top setup SS / hold SS / hold FF, sign-off     +26.3 / +35.3 / +8.1 ps   +21.4 / +33.8 / +6.0 ps
top synthesis / placed cells                   20,904 / 28,866           21,029 / 29,504
top power / IR (worst rail)                    182.87 mW / 1.74%         182.40 mW / 1.74%
top SLVT, flow report after the trim           3.59%                     3.51%
top register clock arrivals after the trim     p5 494.4, max 529.0 ps    p5 508.1, max 578.2 ps
=============================================  ========================  ===============================

The top's latest registers are the merge's output register at the east end of the spine. The
trim's report gives a maximum of 578.2 ps over the top's 6,309 register clock pins, against 529.0
ps in release 1.3. The cause is the tap that the tree script gave that register's clock gate
before the tree builder moved the gate 50 um west (``runs/gate_tap_trial.rst``).

Own checks on the frozen build (the make's second part, run by hand on the clone with ``make -k
check-reset check-scan check-flat-timing check-view-agreement check-levels check-ir
check-faults``):

.. code-block:: text

   reset_sim: PASS (RTL), reset_sim: PASS (netlist)
   scan_shift_sim: PASS (bank and top, all ten chains)
   PASS func SS setup WNS 20.5 ps    hold 33.8 ps    insertion 578.2 ps    FAIL skew 158.2 ps (limit 100.0)
   PASS func FF setup WNS 204.4 ps   hold 4.5 ps     insertion 438.1 ps    FAIL skew 118.2 ps
   PASS shift SS setup WNS 1896.6 ps hold 33.8 ps                          FAIL skew 158.2 ps
   PASS shift FF setup WNS 2264.3 ps hold 4.5 ps                           FAIL skew 118.2 ps
   view_agreement: PASS (setup at SS, hold at FF)
   PASS top SLVT 3.51% of 29504 cells; top channels 11.898 um; bank utilization 53.20%
   PASS VDD: bank 0.3666% + top 1.7376% = 2.1042% (limit 3.0%)
   PASS VSS: bank 0.3596% + top 1.7124% = 2.0720% (limit 3.0%)
   check_faults: PASS

``make check-flat-timing`` fails on its skew items alone, as in release 1.3. Hold at FF is 4.5
ps flat, against 7.0 ps in release 1.3.

``signoff run signoff/dedup_top.toml --release -j 4`` at 8dd5aa3 (its drc ended 9,692 s into the run, on the busy
machine): ``SIGNOFF PASS dedup_top: 30 passed; not applicable: frozen, antenna, rebuilt,
faults``.

The top's kit-update ECO
------------------------

The main run of the stage (``6_kit_eco.rpt``):

- The new top has three banned instances, ``AOI221x1_R`` cells ``u_hash0/_3175_``,
  ``u_hash1/_3175_`` and ``u_merge/_7816_``; release 1.3's top had four. Each was split into an
  AND2 and an AOI211.
- Before the ECO, with the kit update's capacitance: setup -36.8 ps at SS (TNS -200.5 ps), hold
  +4.3 ps at FF.
- Repair added 22 cells and hold repair 9. The route of 122 nets left 0 markers and read setup
  -32.5 ps, and hold -13.6 ps at FF (TNS -1129.6 ps).
- Vt round 1 took 464 cells one Vt faster: setup +10.0 ps.
- Flat round 1 took 48 more (flat setup from +6.5 to +10.0 ps): setup +10.8 ps.

At the stop the first hold pass was after its route, placing fill. The make's hold loop was run
again by hand from the database of the flat round (same commands, ``NUM_THREADS=8``):

- Pass 1: 569 buffers on 435 endpoints, 874 nets routed again, 0 router markers. Hold at FF went
  from -13.6 to -0.6 ps, and setup at SS to +10.7 ps.
- Pass 2: 35 buffers on 35 endpoints, 67 nets, 0 markers; hold at FF +5.7 ps.

Release 1.3's ECO needed no hold pass. Here 448 of the 470 endpoints that the passes mended are
D pins of the merge's registers, whose gated clock is the late end of the tree (above); that the
late clock is why was not measured.

The first sign-off run failed ``frozen``: its exception list still named release 1.3's four
banned instances (``fail placement: 1 changes: u_merge._7816_ (removed)``). c0ea5c1 names the
three of this top. The second run passed that and failed ``routing``:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 2083 s
           fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: bank_out_key[661] and
                clock_spine_half_0_0_net at 273.800 154.144 um, ... at 273.804 154.144 um

The spine's clock nets carry the rule ``clock_wide``: three times the minimum width (96 nm) and
twice the minimum spacing (64 nm) on M6 and M7. The LEF's spacing table asks 72 nm from a wire
wider than 33 nm, and sign-off holds the nets to the LEF. The router held
``bank_out_key[661]``, rerouted to two new hold buffers just south of the spine, to the rule's
64 nm, and left an M6 jog there. Nothing in the flow kept an ECO route from doing this.

b7052a5 adds a respace pass to the stage, which ``flow/eco.mk`` runs after the hold passes. It
works on the nets that the block lists in ``eco_respace`` (``flow/dedup_top/eco.tcl``:
``bank_out_key[661]``, with a box over the track at y 154.192 um from x 272.4 to 275.2 um):

- it obstructs the listed boxes;
- it routes those nets again from the start;
- it removes the obstructions;
- it fails on router markers, or if the shapes of any net with the clock rule changed.

It was run by hand on this build with the make's command, from the database of the second hold
pass. Three earlier forms of the pass were tried first, and none of them gave a layout that
stands:

- The first obstructed M6 over the clock wire and 40 nm either side of it. The router still had
  8 violations after two of its iterations, so it was stopped.
- The second raised the rule's spacing to 72 nm for the route (05fa81b). It compared the clock
  wires by their encoding, which the router writes anew, and so stopped on unchanged wires.
- The third compared the clock wires' shapes and passed its own checks. A sign-off run of its
  layout then failed the same jog at the same place in its routing check: the router applies the
  rule's spacing only when it routes the rule's own nets.

The pass that stands (``6_kit_eco.rpt``) took 18 minutes:

.. code-block:: text

   respace pass on extracted timing, before: setup SS 10.7 ps (tns 0.0), hold FF 5.7 ps (tns 0.0)
     bank_out_key[661]        M6 obstructed at 272.400 154.176 275.200 154.208 um
   respace pass: nets routed again: 1
   respace pass: router markers: 0
   respace pass: wires of the 30 nets with a non-default rule unchanged
   after the respace pass: setup SS 10.7 ps (tns 0.0), hold FF 5.7 ps (tns 0.0)

The net now jogs on M4 at y 154.332 um. The build then has 30,143 cells, 3.42% of them SLVT
(``make check-eco-levels``: 0 banned cells), and every scan chain shifts (``make check-eco-scan``).
The netlist view passes the reset simulation (``make check-eco-reset``). Those three checks ran
before the respace pass, which changes no cell.

The sign-off run of the final ECO build (``signoff run signoff/dedup_top_eco.toml -j 8
--record``, clone at b7052a5, started 02:46):

.. code-block:: text

   PASS  lock, size, structure, design, equiv, parasitics, electrical, slack, corners,
         placement, frozen (6 of 6; frozen.except allows 3 changes), grid, bench, crossings,
         coverage, macros, exceptions, constrained, clocks, sdc, power, gatesim, lvs, rtl, ir,
         mutants
   PASS  routing      6 of 6 items passed, 1187 s
   PASS  drc          3 of 3 items passed, 5161 s
   SIGNOFF PASS dedup_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: power 183.29 mW; from its timing reports setup at SS +13.7 ps, hold at SS +34.5 ps and at FF +5.7 ps (func
and shift). ``make check-eco-ir``: PASS, VDD bank 0.37% + top 1.74%, VSS 0.36% + 1.72% = 2.08%.

Own checks on the final ECO build, on the sign-off run's netlist and parasitics:

.. code-block:: text

   PASS func SS setup WNS 8.9 ps     hold 34.5 ps    insertion 576.8 ps    FAIL skew 145.1 ps (limit 100.0)
   PASS func FF setup WNS 203.5 ps   hold 6.4 ps     insertion 435.4 ps    FAIL skew 106.8 ps
   PASS shift SS setup WNS 1826.1 ps hold 34.5 ps                          FAIL skew 145.1 ps
   PASS shift FF setup WNS 2212.3 ps hold 6.4 ps                           FAIL skew 106.8 ps
   view_agreement: PASS, 3.6 ps for setup at SS and 1.2 ps for hold at FF

``make check-eco-flat-timing`` fails on its skew items alone. The ECO build's flat skew is lower
than the frozen build's (145.1 against 158.2 ps at SS). The ECO took the spine's column
inverters one Vt slower to follow the banks' later insertion, and its Vt rounds and hold passes
changed other cells; which of them moved the skew was not measured. The skew is still over the
limit and worse than release 1.3's 112.2 ps.

The hand-off views of the ECO build (``views_func``, ``views_shift``, ``views_SS``, ``views_TT``,
``views_FF``) were written again from the final build with ``flow/views.mk``'s commands.

Open
----

- ``signoff run --release`` on the top ECO was not run: it compares with the figures that the
  ``--record`` run writes, so it has to follow that run.
- The flat skew is over its limit at both builds and worse than in release 1.3. Its rows stay in
  ``signoff/pending``, and ``runs/gate_tap_trial.rst`` gives the cause and a trial.
- The clock rule's 64 nm spacing is under the LEF's 72 nm beside its own wires. The respace pass
  mends only the nets it lists, after a sign-off run has named them.
- The top ECO's hold passes added 604 buffers, 448 of their 470 endpoints on the merge's
  registers. Release 1.3's ECO needed none.

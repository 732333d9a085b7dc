ECO slew, row-input and hold pass
=================================

Three changes to the ECO stages of the top, tried on the top built with the flow of 4c8d08d
before they went into 09d514a, and a look at the release bars without the extra bench runs.
Every figure below comes from the runs named beside it; the release run of 09d514a
(``release_run.rst``) rebuilt everything from an empty build folder afterwards.

Slew after the timing ECO's route
---------------------------------

The sign-off run of the 4c8d08d top found four pins over the 320 ps slew limit at SS, on two
nets that the timing ECO had routed again with the whole design:

.. code-block:: text

   u_spill_control/_1112_/A                0.320000    0.368894   -0.048894 (VIOLATED)
   u_crossbar/place14584/A                 0.320000    0.353487   -0.033487 (VIOLATED)
   u_crossbar/_6386_/A                     0.320000    0.334514   -0.014514 (VIOLATED)
   u_crossbar/_4874_/A                     0.320000    0.334431   -0.014431 (VIOLATED)

Diagnosis, in OpenROAD sessions on that database (``build/diag``, not committed):

- The ECO's own extraction (``6_final.spef``) gives the same slews to the picosecond: 368.9,
  353.5, 334.5 and 334.4 ps. A check on it after the route sees what sign-off sees.
- ``u_spill_control/net16447`` (BUFx3 driver, one load 165 um away, 39.2 fF of wire) and
  ``u_crossbar/net14586`` (BUFx3, three loads up to 166 um, 30.9 fF) were within the limit on
  the extraction before the ECO: only two nets were within 10% of it then (305 and 304 ps), so
  the ECO's check found neither.
- A faster driver alone does not reach the limit: net16447 reads 341.3 ps with an LVT driver and
  326.2 ps with SLVT, net14586 331.1 and 318.6 ps.
- Estimated on M2, the most resistive signal layer, 32 nets come within 10% of the limit and 10
  over it, both of these among them (342.4 and 388.9 ps); on the stock layer estimate only 2 nets
  come within 10%, and on M3 one.

Change (``flow/stages/eco.tcl``): a session of its own estimates every signal net on M2, and the
nets within the 10% slew margin there get a repeater, as the nets within the margin on the
extracted wires already did. After the route, a driver of a pin within 1% of the limit on the
ECO's extraction goes one Vt faster (LVT, then SLVT where the kit update does not bar the cell),
which keeps every wire, and is kept only where its output keeps the hold margin.

Row inputs and the flat-timing offset
-------------------------------------

Flat timing of the 4c8d08d top missed setup at SS by 8.4 ps (TNS -67.0 ps) on the row inputs
only. The 450 ps row budget counts from the register nearest the mean clock arrival; the top's
session finds it among the top's own registers (491.5 ps late at SS), flat timing among all of
them, banks included (``u_bank4/u_probe_engine/g_entry[6].key[17]_reg``, 515.0 ps). The top's
own run passed these paths by 15.0 ps or more, and the ECO left them alone.

Change (``flow/stages/eco.tcl``): a path from a row input counts as failing until it has 25 ps
more setup than the margin, and one that fails only on this offset gives up hold buffers until
their delay at SS covers its shortfall and 5 ps more, where hold keeps its margin at both
corners. Moving the main register's mux input up a shared hold chain takes the same test.

Trial of both changes
---------------------

``flow/stages/finish.tcl`` and the new ``eco.tcl`` on a copy of the 4c8d08d top's route
(``build/slewdev``, 4 threads), then flat timing in functional mode on the ECO's own
extraction (``FLAT_NETLIST``, ``FLAT_SPEF``; the kit has one set of extraction rules):

.. code-block:: text

   endpoints within the setup margin at SS: 79, of them 79 from row inputs within the margin and the flat-timing offset
   loads moved up their hold chains: 75
   hold buffers to take off setup-failing paths: 0 on 0 endpoints
   endpoints short of hold: 146
   nets within the slew margin on extracted wires: 8
   nets within the slew margin on the lowest signal layer only: 32 of 35 scanned
   repeaters put in: 40
   nets routed again: 615
   router markers after the ECO: 0
     u_crossbar/net13177                       324.8 ->  288.0 ps, driver u_crossbar/place13177 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   slew after the route: 1 drivers within 1% of the limit, 1 taken to a faster Vt, 0 nets still over
   after: setup SS 26.5 ps (tns 0.0), hold SS 35.3 ps (tns 0.0), setup FF 235.1 ps (tns 0.0), hold FF 5.8 ps (tns 0.0)
   hold buffers on the row inputs after the ECO: 901

   FIGURE flat_setup_wns_ps_func_SS -4.6
   FIGURE flat_setup_tns_ps_func_SS -18.2
   FIGURE flat_hold_wns_ps_func_SS 33.0
   FIGURE flat_clk_core_insertion_ps_func_SS 547.2
   FIGURE flat_clk_core_skew_ps_func_SS 125.5

Slew: no pin over the limit on the ECO's extraction (sign-off had 4). Flat row-input setup:
-4.6 ps (was -8.4 ps), TNS -18.2 ps (was -67.0 ps). The six endpoints still short are the skid
registers of both lanes and ``u_ingress0/pending_packets[1]_reg``. In the top's own timing they
read 27.2 to 28.6 ps after the ECO, so the flat offset on them is 31.8 ps, not the 23.5 ps that
the reference registers' arrivals gave; and before the ECO they read 45.6 to 69.1 ps, outside
the window, so the ECO did not take them. The loads moved onto earlier nets of the shared hold
chains and the new route cost the skid branches 18 to 41 ps. Still open: the offset from the
paths (31.8 ps) and a second look at the skid branches after the moves.

Kit-update ECO of the top: hold on extracted wires
--------------------------------------------------

``make top-kit-update top-eco`` on the 4c8d08d top (6 threads), with the ECO banks' views:

.. code-block:: text

   kit_eco: banned instances before: 4 (AOI221x1_ASAP7_75t_R 4)
   kit_eco: before: setup SS -17.1 ps (tns -44.4), hold FF 6.7 ps (tns 0.0)
   kit_eco: bank insertion at SS 196.5 ps in the views built with, 200.6 ps now, +4.1 ps
   kit_eco: clock cells clock_spine_half_*_0 one Vt slower, +3.4 ps at the reference, 0.7 ps from the banks' shift
   kit_eco: banned cells swapped: 0, split: 4
   kit_eco: repair_design: 40 cells added
   kit_eco: hold repair: 5 cells added
   kit_eco: after hold repair: setup SS 10.7 ps (tns 0.0), hold FF 8.2 ps (tns 0.0)
   kit_eco: changes: 55 added, 4 removed, 20 resized, 1 moved, 80 in all (0.27% of 29783 cells, limit 2978)
   kit_eco:   moved hold18819
   kit_eco: nets routed again: 152
   kit_eco: router markers: 0
   kit_eco: after: setup SS 1.3 ps (tns 0.0), hold FF -4.2 ps (tns -6.9)
   kit_eco: banned instances after: 0
   kit_eco: Vt round 1: 43 cells one Vt faster
   kit_eco: after Vt round 1: setup SS -0.1 ps (tns -0.1), hold FF -4.2 ps (tns -6.9)
   kit_eco: Vt round 2: 16 cells one Vt faster
   kit_eco: after Vt round 2: setup SS 10.4 ps (tns 0.0), hold FF -4.2 ps (tns -6.9)

Six endpoints, all ``u_merge/fifo_data[*]_reg/D`` (launched by the merge's entry registers,
captured on the later output clock), came out of the route short of hold at FF, after repair
had left every endpoint at 8.2 ps or more on estimated wires. The Vt pass mends setup only.

Change (``flow/stages/kit_eco.tcl``, ``flow/eco.mk``): a hold pass in a session of its own
(status 5, set for the top only) puts BUFx2 delay buffers ahead of every endpoint short of the
hold margin at FF on the extracted wires, where its setup at SS leaves room, locks every other
cell and routes only the new and split nets. Run on the output above:

.. code-block:: text

   kit_eco: hold pass on extracted timing, before: setup SS 10.4 ps (tns 0.0), hold FF -4.2 ps (tns -6.9)
   kit_eco: hold pass: 31 buffers on 30 endpoints
   kit_eco: hold pass: nets routed again: 61
   kit_eco: hold pass: router markers: 0
   kit_eco: after the hold pass: setup SS 10.4 ps (tns 0.0), hold FF 8.4 ps (tns 0.0)

The first try of the pass crashed in OpenSTA (a path object read after the next timing query)
and the second stopped on a procedure defined later in the script; both were mended before the
run above. The one moved cell was a hold buffer that the ECO resized; ``signoff/dedup_top_eco.toml``
now excepts hold buffers from the placement freeze by prefix, since their names change from
build to build, and moved cells still count in the changed-cell goal.

Release bars without the extra bench runs
-----------------------------------------

At a release the ``[[extra_bench]]`` runs (``+test=drain_beside``, ``+test=marker_reset``) do not
count. Copies of both configurations without them (under ``build/``, not committed) were run with
``--only coverage,mutants`` on the RTL and bench of 8f664dd (unchanged in 09d514a): coverage passes at both levels (5 of 5
items), and mutants read the same as with them, top 96.7% / 100% (all / control), bank 93.3% /
95.0%. The two runs therefore stay as extra runs and nothing was folded into the bench's own
twelve.

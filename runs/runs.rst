Runs
====

One line per run that reached a stage and was read. Timing is at SS (0.63 V, 100 C) with 5% OCV,
scan flops, clock gates and the locked uncertainties. Before the clock tree the clocks are ideal,
so hold is not judged there. Area is standard-cell area without taps, fill and decap. Each record
below names the command and the commit its figures come from.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, area (um2)
   * - `first synthesis`_
     - 0945221
     - bank
     - synthesis, ``IN_FLIGHT_PROBES`` 8
     -
     -
     -
     -
     -
     - 15,583, 2,397
   * - `first synthesis`_
     - 0945221
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 21,638, 3,533
   * - `placement`_
     - 7aef524
     - bank
     - detailed placement
     - +1.8
     - 0
     - not judged
     - 0 (global route estimate)
     - not run
     - 21,462, 3,662
   * - `placement`_
     - 7aef524
     - top
     - detailed placement
     - -64.2 core, -0.4 fabric
     - -69.9 core, -0.4 fabric
     - not judged
     - 0 (global route estimate)
     - not run
     - 26,702, 4,615
   * - `kit update estimate`_
     - 7aef524
     - bank
     - placement, raised wire capacitance
     - -33.6 (-74.8 at global route)
     -
     -
     -
     -
     - 10 banned
   * - `kit update estimate`_
     - 7aef524
     - top
     - placement, raised wire capacitance
     - -110.8 (-163.8 at global route)
     -
     -
     -
     -
     - 6 banned

   * - `merge and FIFO fix`_
     - 8e986b1
     - bank
     - detailed placement
     - +57.1
     - 0
     - not judged
     - 0 (global route estimate)
     - not run
     - 20,213, 3,532
   * - `merge and FIFO fix`_
     - 8e986b1
     - top
     - detailed placement
     - +6.1 core, +8.4 fabric
     - 0
     - not judged
     - 0 (global route estimate)
     - not run
     - 26,078, 4,530

   * - `bank tree and global route`_
     - 964ec3c
     - bank
     - global route (detailed route unfinished)
     - +11.9
     - 0
     - +33.8 SS, +8.0 FF
     - 0
     - 13,841 router markers after the first pass (unfinished)
     - 24,600, about 4,008

   * - `bank second pass`_
     - c9f6a7c
     - bank
     - final database, GDS, views (detailed route stopped after iteration 1)
     - +35.7 (extracted)
     - 0
     - +40.1 SS, +4.9 FF (extracted)
     - 0
     - 1,996 router markers, 74 shorts in the sign-off run
     - 22,695, 3,874

   * - `top first pass`_
     - b3c2b7c
     - top
     - final database and GDS (detailed route stopped after iteration 0), on the bank's abstract
     - -27.8 (extracted, flow report)
     - -603.0
     - -33.1 SS, -52.9 FF (extracted, flow report)
     - 0
     - 11,245 router markers
     - 30,574, 5,082

   * - `bank third pass`_
     - 9681c07
     - bank
     - final database, GDS, views, whole sign-off run (SIGNOFF PASS); full detailed route
     - +39.1 (extracted)
     - 0
     - +36.1 SS, +5.9 FF (extracted)
     - 0
     - 0 router markers, 0 DRC (36 windows), LVS clean
     - 22,618, 3,867
   * - `top second pass`_
     - 0d4da95
     - top
     - final database, GDS, whole sign-off run (SIGNOFF FAIL: ir, drc, slack, electrical); full
       detailed route
     - -50.4 (extracted, flow report); -53.2 in the sign-off run
     - -952.9
     - +21.2 SS, -20.5 FF (extracted, flow report)
     - 0
     - 0 router markers, 47 DRC (M6.W.3, M7.W.3 on the clock trunk)
     - 30,559, 5,092

   * - `top second pass`_, rebuilt
     - baea8dc
     - top
     - final database after the timing ECO, GDS, whole sign-off run (SIGNOFF FAIL: routing,
       electrical; slack open)
     - -10.5 (sign-off run)
     - -14.2
     - +6.75 FF (sign-off run)
     - 0
     - 0 router markers, 3 M6 spacing in sign-off's routing check, 0 DRC (410 windows), LVS
       clean
     - 30,485, 5,086

   * - `closure pass`_, first bank
     - a12d00b
     - bank
     - final database, GDS, whole sign-off run (SIGNOFF FAIL: ir, VSS 0.84%)
     - +9.1 (sign-off run)
     - 0
     - +1.9 SS (sign-off run)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 22,531, 3,918.7

   * - `closure pass`_, top on the first bank
     - a12d00b
     - top
     - final database after the timing ECO (flow report only)
     - +8.8 (extracted, flow report)
     - 0
     - +8.1 FF (extracted, flow report)
     - 0
     - 0 router markers
     - 28,258

   * - `closure pass`_
     - f115aea
     - bank
     - final database after the routing repair, GDS, whole sign-off run (SIGNOFF PASS)
     - +17.0 (sign-off run)
     - 0
     - +2.0 SS, +5.8 FF (sign-off run)
     - 0
     - 0 router markers, 0 DRC (36 windows), LVS clean
     - 22,514, 3,860.7

   * - `closure pass`_
     - f115aea
     - top
     - final database after the timing ECO, GDS, whole sign-off run (SIGNOFF FAIL: electrical,
       6 slew pins)
     - +9.7 (sign-off run)
     - 0
     - +8.1 FF (sign-off run)
     - 0
     - 0 router markers, routing check passes, 0 DRC (410 windows), LVS clean
     - 28,162, 4,900.0

   * - `top slew and clock pass`_
     - 4c8d08d
     - top
     - final database after the timing ECO (whole design routed again), GDS, whole sign-off run
       (SIGNOFF OPEN: electrical, 4 slew pins)
     - +2.0 (sign-off run)
     - 0
     - +6.6 FF, +36.2 SS (sign-off run)
     - 0
     - 0 router markers, routing check passes, 0 DRC (410 windows), LVS clean
     - 29,783, 5,030.3

   * - `kit-update ECO`_
     - f115aea (start database)
     - bank
     - kit-update ECO on the signed-off database, GDS, whole sign-off run with the updated
       capacitance (SIGNOFF PASS), 0 banned instances
     - +14.3 (sign-off run)
     - 0
     - +2.7 SS, +6.4 FF (sign-off run)
     - 0
     - 0 router markers, 0 DRC (36 windows), LVS clean
     - 22,529, 3,862.5

   * - `top kit-update ECO`_
     - the commit of its record (stand-in database)
     - top
     - kit-update ECO on a stand-in top (the day's build before its timing ECO, not the signed-off
       top), GDS, sign-off run of a stand-in copy of the configuration (stopped in DRC after
       routing and LVS failed on router patches that the stage lost, since changed), 0 banned
       instances
     - +10.0 (stage, stand-in)
     - 0
     - +6.5 FF (stage, stand-in)
     - 0
     - 0 router markers, sign-off routing check 24,315 M2 minimum-area markers, LVS 7 shapes
       missing, DRC not finished
     - 29,738, 5,033.5

   * - `ECO slew, row-input and hold pass`_
     - 09d514a (trial on the 4c8d08d top's route)
     - top
     - timing ECO with the lowest-layer slew scan, the row-input flat offset and the Vt pass after
       the route; flat timing in functional mode on its extraction
     - +26.5 (stage); flat -4.6
     - 0; flat -18.2
     - +5.8 FF (stage); flat +4.6 FF
     - 0
     - 0 router markers, 0 pins over the slew limit on the ECO's extraction
     - not counted
   * - `ECO slew, row-input and hold pass`_
     - 09d514a (on the 4c8d08d top)
     - top
     - kit-update ECO with the new hold pass on extracted timing, 0 banned instances
     - +10.4 (stage, updated capacitance)
     - 0
     - +8.4 FF (stage)
     - 0
     - 0 router markers
     - 80 cells changed (0.27%), then 31 hold buffers
   * - `release candidate`_
     - 09d514a
     - bank, bank ECO
     - ``make signoff`` from an empty build folder (resumed once at ten threads), SIGNOFF PASS at
       both builds, ``--release`` SIGNOFF PASS at both
     - +17.0 / +14.3
     - 0
     - +5.8 FF, +2.0 SS / +6.4 FF, +2.7 SS
     - 0
     - 0 (36 windows each)
     - 22,514 / 22,529
   * - `release candidate`_
     - 09d514a
     - top
     - timing ECO, GDS, sign-off run: SIGNOFF FAIL on routing and LVS (router patches lost by the
       ECO's write after extraction, mended in 8027b69); kit-update ECO stopped in routing on a
       broken net
     - +13.6
     - 0
     - +5.8 FF, +35.3 SS
     - 0
     - routing check 24,775 M2 minimum-area markers and more, LVS 9 shapes missing
     - 29,815
   * - `top signed off, flat row inputs`_
     - 8027b69
     - top
     - timing ECO rebuilt (Vt pass after the route in a session of its own), sign-off run: SIGNOFF
       PASS, 29 passed
     - +13.6
     - 0
     - +5.8 FF, +35.3 SS
     - 0
     - 0 router markers, 0 DRC errors, LVS clean
     - 29,815
   * - `top signed off, flat row inputs`_
     - 3516edf
     - top
     - trial of the timing ECO on the top's route: skid inputs moved beside the main inputs, LVT
       on short row-input paths after the route; flat timing: setup met, skew open
     - +27.5 (ECO's own); flat +14.2 (was -4.6)
     - 0
     - +6.9 FF, +34.7 SS; flat +4.5 FF, +33.0 SS
     - 0
     - 0 router markers (no sign-off run)
     - 812 row-input hold buffers (901 before)
   * - `release run of 3516edf`_
     - 3516edf
     - bank, bank ECO
     - ``make signoff`` from an empty build folder: SIGNOFF PASS 28 and 29, ``--release`` PASS 29
       and 30; DEFs byte-identical to f115aea's and its ECO's
     - +17.0 / +14.3
     - 0
     - +5.8 FF, +2.0 SS / +6.4 FF, +2.7 SS
     - 0
     - 0
     - 22,514 / 22,529
   * - `release run of 3516edf`_
     - 3516edf
     - top
     - timing ECO (same as its trial), sign-off run: SIGNOFF PASS, 29 passed; flat timing: slack
       met, skew 124.4 ps open; kit-update ECO built, its sign-off run unfinished (frozen check
       failed on 2 moved cells)
     - +27.2; ECO +10.3 (stage)
     - 0
     - +6.9 FF, +34.7 SS
     - 0
     - 0 router markers, 0 DRC errors, LVS clean
     - 29,670
   * - `release 1.0 run`_
     - 4ef85da to 45ffbe9
     - bank, bank ECO
     - ``make signoff`` (sign-off runs at 6c9872a): SIGNOFF PASS 28 and 29; ``--release`` PASS 29
       and 30 (f8cba1a); bank ECO stage run again at f8cba1a, database byte-identical
     - +17.0 / +14.3
     - 0
     - +5.8 FF, +2.0 SS / +6.4 FF, +2.7 SS
     - 0
     - 0
     - 22,514 / 22,529
   * - `release 1.0 run`_
     - 4ef85da to 45ffbe9
     - top, top ECO
     - top: SIGNOFF PASS 29 (45ffbe9), ``--release`` PASS 30 (f8cba1a); the make's runs at
       6c9872a failed ``levels`` alone (run beside the bank's); top ECO built at f8cba1a: 0 banned,
       0 moved, 0.33% changed, SIGNOFF PASS 30 (45ffbe9), ``--release`` 30 passed and ``record``
       failed (no row yet); flat timing: frozen slack met, skew 124.4 ps open; ECO setup -40.3 ps
     - +27.2 / +11.7
     - 0
     - +6.9 FF, +34.7 SS / +8.1 FF, +35.2 SS
     - 0
     - 0 router markers, 0 DRC errors, LVS clean
     - 29,670 / 29,710
   * - `release 1.1 run`_
     - 95b072c to a7ffa59
     - top ECO
     - ``make top-eco`` (9a28461) with one flat round (294 cells one Vt faster): 0 banned, 0 moved,
       1.31% changed, SIGNOFF PASS 30 (9a28461), ``--release`` PASS 31 (a7ffa59); flat
       setup func SS +9.4 ps (was -40.3 ps), skew 121.3 ps open
     - +14.6
     - 0
     - +8.1 FF, +35.2 SS
     - 0
     - 0 router markers, 0 DRC errors, LVS clean
     - 29,710
   * - `release 1.2 run`_
     - 715abf1
     - bank, bank ECO, top, top ECO
     - one ``make -j2 signoff NUM_THREADS=10`` from an empty build folder at one commit (3 h 16
       min), ``--release`` on each; every database byte-identical to releases 1.0 and 1.1; SIGNOFF
       PASS 28 / 29 / 29 / 30, ``--release`` PASS 29 / 30 / 30 / 31; flat timing met
       in both builds, skew 124.4 / 121.3 ps open
     - +17.0 / +14.3 / +27.2 / +14.6
     - 0
     - +5.8 FF, +2.0 SS / +6.4 FF, +2.7 SS / +6.9 FF, +34.7 SS / +8.1 FF, +35.2 SS
     - 0
     - 0 router markers, 0 DRC errors, LVS clean
     - 22,514 / 22,529 / 29,670 / 29,710

   * - `skew fourth attempt`_
     - 50df869 (bank), e3bea46 (top)
     - bank, bank ECO, top
     - clean-folder ``make signoff`` of 50df869 (bank, bank ECO signed off; top stopped at global
       route, GRT-0228), then e3bea46 in the same folder; SIGNOFF PASS 28 / 29, top FAIL on
       ``sdc`` alone (late derate 1.0 on the banks); flat skew 116.1 ps at SS, flat hold -2.7 ps
       at FF
     - +16.0 / +17.7 / +8.8
     - 0
     - +3.3 FF, +12.1 SS / +6.7 FF, +13.7 SS / +6.5 FF, +40.5 SS
     - 0
     - 0 DRC errors, LVS clean
     - 21,642 / 21,666 / 28,772
   * - `leaf trim trial`_
     - 60d7fb6 (stages), eb10fd5 (view agreement)
     - bank, top
     - leaf Vt trim and plain clock-to-output views on the fourth attempt's routed databases, in a
       scratch folder; flat skew 98.1 ps at SS (116.1 before), flat hold -0.5 ps at FF without a
       new hold repair; view agreement 4.0 ps setup SS, 1.5 ps hold FF
     - +8.8 flat SS
     - 0
     - -0.5 FF flat
     -
     -
     - unchanged counts (Vt swaps only)
   * - `skew fifth attempt`_
     - 96c4823
     - bank, bank ECO, top, top ECO
     - clean ``make -j2 signoff``; bank and bank ECO SIGNOFF PASS 28 / 29 (``--release`` 29 / 30),
       top FAIL (hold -5.8 ps at FF after the timing ECO's full route, ``port_buffers`` on
       row0_cfg), top ECO stopped (DRT-1231 in its hold pass); flat skew 117.3 ps at SS
     - +17.0 / +23.1 / +28.6
     - 0
     - +6.6 FF / +7.6 FF / -5.8 FF
     - 0
     - 0 DRC errors, LVS clean (bank, bank ECO)
     - 21,642 / 21,664 / 28,833
   * - `release 1.3 run`_
     - ae1a23f
     - bank, bank ECO, top, top ECO
     - clean ``make -j2 signoff NUM_THREADS=8``; SIGNOFF PASS 28 / 29 / 29 / 30, ``--release`` PASS
       29 / 30 / 30 / 31; flat skew 107.8 ps (frozen) and 112.2 ps (ECO) at SS, open;
       timing ECO hold round 1: 12 buffers, hold FF -5.1 to +7.9 ps
     - +17.0 / +23.1 / +26.3 / +11.5
     - 0
     - +6.6 FF / +7.6 FF / +8.1 FF / +8.4 FF
     - 0
     - 0 DRC errors, LVS clean, all four
     - 21,642 / 21,664 / 28,866 / 28,894
   * - `handshake run`_
     - 7ba3f40 to 8dd5aa3; top ECO b7052a5
     - bank, bank ECO, top, top ECO
     - clean ``make -j2 signoff NUM_THREADS=8`` of the output FIFO's reset handshake, the top ECO's
       hold passes, respace pass and sign-off run by hand on its build; SIGNOFF PASS 28 / 29 / 29
       / 30, ``--release`` PASS 29 / 30 / 30 / not run; timing ECO hold round 1: 472 buffers, hold
       FF -34.9 to +6.0 ps; top ECO hold passes 569 and 35 buffers, hold FF -13.6 to +5.7 ps; flat
       skew at SS 158.2 ps (frozen) and 145.1 ps (ECO), open
     - +17.0 / +23.1 / +21.4 / +13.7
     - 0
     - +6.6 FF / +7.6 FF / +6.0 FF / +5.7 FF
     - 0
     - 0 DRC errors, LVS clean, all four
     - 21,642 / 21,664 / 29,504 / 30,143
   * - `gate tap trial`_
     - 8dd5aa3 and a scratch change
     - top
     - tree stage to finish, by hand: clock gates given the tap nearest their registers; flat skew at
       finish 132.7 ps against 140.6 ps, flat setup +1.6 ps against +17.0 ps; not in the flow
     - -0.4
     - -0.4
     - -20.9 FF (finish)
     -
     -
     - 28,881
   * - `power-up run`_
     - a7177e9 (RTL), 7bd9c6b (flow)
     - top, top ECO
     - the top from synthesis at ``NUM_THREADS=8`` over the handshake run's bank; clock gates at
       their registers, trims without overshoot, bank pins balanced after the timing ECO's route
       (9 swaps, 13.8 to 6.2 ps); timing ECO hold round 1: 36 buffers, hold FF -0.6 to +6.6 ps;
       flat skew at SS 102.1 ps, at FF 95.2 ps (flow's extraction), top ECO 122.9 ps at SS;
       frozen sign-off failed `clocks` (TT clock slew, one pin), drc unfinished
     - +31.8
     - 0
     - +6.6 FF
     - 0
     - 0 router markers; no DRC or LVS run
     - 28,941
   * - `request-sync ECO run`_
     - c9486ef (RTL), 25ed32d (flow)
     - bank, bank ECO, top, top ECO
     - the power-up run's top with its placement made again from a7177e9 (equal byte for byte),
       then the clock slew stage (two leaves upsized, TT clock slew 61.6 to 53.2 ps) and the
       functional ECO (the request's synchronizer renamed into its wrapper); frozen top SIGNOFF
       PASS, 29 passed; banks SIGNOFF PASS 28 and 29; top ECO: partial run failed `clocks` (TT
       slew 60.2 ps), flat skew at SS 122.9 ps (the ECO's route takes up the spine's wires);
       frozen flat skew 102.1 ps SS, 100.0 ps FF
     - +31.8
     - 0
     - +4.7 FF
     - 0
     - frozen top: 0 DRC errors, LVS clean (sign-off)
     - 28,941; ECO 29,329
.. _request-sync ECO run: request_sync_eco_run.rst
.. _power-up run: power_up_run.rst
.. _release 1.3 run: release_1.3.rst
.. _handshake run: fifo_handshake_run.rst
.. _gate tap trial: gate_tap_trial.rst
.. _skew fifth attempt: skew_fifth_attempt.rst
.. _leaf trim trial: leaf_trim_trial.rst
.. _skew fourth attempt: skew_fourth_attempt.rst
.. _release 1.2 run: release_1.2.rst
.. _release 1.1 run: release_1.1.rst
.. _release 1.0 run: release_1.0.rst
.. _release run of 3516edf: release_run_3516edf.rst
.. _top signed off, flat row inputs: top_signoff_flat_rows.rst
.. _ECO slew, row-input and hold pass: eco_slew_row_hold.rst
.. _release candidate: release_run.rst
.. _top slew and clock pass: top_slew_clock_pass.rst
.. _kit-update ECO: kit_eco_bank.rst
.. _top kit-update ECO: kit_eco_top.rst
.. _closure pass: closure_pass.rst
.. _bank third pass: bank_third_pass.rst
.. _top second pass: top_second_pass.rst
.. _bank second pass: bank_second_pass.rst
.. _top first pass: top_first_pass.rst
.. _first synthesis: first_synthesis.rst
.. _bank tree and global route: bank_cts_route.rst
.. _merge and FIFO fix: merge_fifo_timing.rst
.. _placement: placement.rst
.. _kit update estimate: kit_update_estimate.rst

Request synchronizer behind its wrapper, TT clock slew, and the top's ECO skew (request-sync ECO run)
=====================================================================================================

This record covers the change of the output FIFO's handshake request into a synchronizer wrapper,
the two flow stages that bring it and a clock slew mend into the power-up run's routed top, the
kit-update ECO of the result, and the sign-off runs of all four builds ("request-sync ECO run").
The bank's databases are those of the handshake run (``runs/fifo_handshake_run.rst``); its two
sign-off runs were made again, because its bench includes the top's RTL.

RTL (c9486ef)
-------------

The five flops that carry ``follow_request`` into ``clk_fabric`` were a shift register in the
FIFO's own ``always_ff`` since a7177e9, because ``dedup_synchronizer`` has only a synchronous
reset. They are now the flops of ``dedup_clear_synchronizer`` (``rtl/dedup_clear_synchronizer.sv``,
a stage count and an asynchronous clear), instance ``u_request_sync`` with ``STAGES`` 5 and the
read side's reset as its clear. ``follow_done`` stays in the FIFO with the same clear. The
behaviour is the same: ``make check-power-up`` fails 0 of 1,200 seeds, and
``scripts/check_faults.sh`` plants its fault (the flops shift through the reset) in the wrapper.
``signoff run signoff/dedup_top.toml --only lock,design,bench,crossings`` passed on c9486ef.

Layout of the top from the RTL of a7177e9, then a functional ECO (25ed32d)
-------------------------------------------------------------------------

Laying out the top again from synthesis would have taken about three hours before its sign-off
run, so the change is brought into the power-up run's routed database by a functional ECO:

- ``dedup_top_LAYOUT_RTL := a7177e9`` in the Makefile. The top's synthesis for the layout reads
  that commit's RTL, which ``git archive`` writes under the build. ``make top-place`` at
  ``NUM_THREADS=8`` made the synthesis, floorplan and placement again from it, and
  ``3_place.odb`` came out equal byte for byte to the power-up run's (sha256 ``d5904511...``, the
  hash in the tree stage's stamp), so the layout of record rebuilds from committed files.
- The tree's RTL is synthesized apart (``make top-rtl-synth``,
  ``build/dedup_top/rtl_synth/dedup_top/1_synth.v``). Sign-off's ``files.synth`` and CI's early
  check read that netlist.
- After the leaf trim, ``flow/stages/functional_eco.tcl`` applies ``eco/dedup_top_request_sync.tcl``:
  five flops and four nets take the wrapper's names, nothing else changes. It compares the
  database's registers with the tree's synthesis (``scripts/register_names.py``) before and after
  the patch, and writes the SPEF again::

     before: register_names: 6539 registers in the synthesis, 6539 in the layout, 5 only in the synthesis, 5 only in the layout
     after: register_names: 6539 registers in the synthesis, 6539 in the layout, 0 only in the synthesis, 0 only in the layout

  The "before" line is the comparison failing on a netlist that does not match (the routed
  database of the earlier RTL). Sign-off's ``equiv`` proved the final netlist equal to the tree's
  synthesis.

Clock slew at TT (25ed32d)
--------------------------

``flow/stages/clock_slew.tcl`` runs after the leaf trim on the final database and extraction.
A leaf driver with a register clock pin over 60 / 1.08 ps at TT (the leaf trim's limit, which
leaves room for the kit update's 8%) takes a larger drive of its kind and Vt, chosen on the same
extraction with 2 ps left for the new route. The new sizes are legalized with every other cell
locked, and only the nets on their pins are routed again. On the power-up run's top:

=========================================  ===================  ======================  =====================
Leaf                                       before               after                   worst register, TT
=========================================  ===================  ======================  =====================
``clkbuf_4_13_0_u_ingress1/main_clk``      BUFx5 SLVT, 61.6 ps  BUFx10 SLVT, 52.2 ps    53.2 ps after the
``clkbuf_4_13_0_u_ingress1/skid_clk``      BUFx8 SLVT, 58.3 ps  BUFx12f SLVT, 53.2 ps   route, 0 markers
=========================================  ===================  ======================  =====================

Both leaves hold one configuration register 58 to 65 um from the rest of their cluster
(``main_cfg`` and ``skid_cfg``). A first try without the 2 ps allowance took them to BUFx8 and
BUFx10 and read 56.1 ps after its route, over the stage's limit, and the stage stopped as written.
The stage's report after the route: setup SS +31.8 ps, hold FF +4.7 ps (+6.6 ps before; the
upsized leaves clock their registers earlier). The routes of the four nets left the H-tree's and
the spine's nets as they were (the same resistance and capacitance on every net with a
non-default rule). 1,870 s at ``NUM_THREADS=8``, most of it in the detailed router.

Why the power-up run's ECO build read 122.9 ps of flat skew
----------------------------------------------------------

The ECO build's sinks were written with ``FLAT_SINKS`` (flat timing over the ECO bank's sign-off
outputs, the ECO top's own extraction, func at SS) and set beside the frozen build's. Late
arrivals, median, ps:

===================  ===========  ==========  ======
Sinks                frozen       ECO build   change
===================  ===========  ==========  ======
banks (eight)        500 to 509   515 to 525  +15
``u_crossbar``       505.8        524.2       +18.4
``u_ingress0``       511.6        531.8       +20.2
``u_output_fifo``    510.6        530.5       +19.9
``u_merge``          516.2        549.7       +33.5
===================  ===========  ==========  ======

Everything moved about 15 to 20 ps later (the kit update's wire capacitance, the ECO bank's 5.9 ps
of extra insertion and the ECO's clock balance, which took the four spine column inverters to
LVT for +4.4 ps), and the merge 15 ps more. On the path to the merge's registers the tap
inverter ``clock_tap_1_gated`` took 49.4 ps in the ECO build against 37.7 ps on the frozen
database with the updated rules; with only the column swap applied to the frozen database (a
what-if in OpenROAD) it took 4.7 ps more, not 15.5. The spine's wires had been routed again: on
the updated rules ``clock_spine_column_1_0_net`` went from 23 to 49 resistor segments and 2,010
to 2,690 ohm (short M6 runs joined by M5 jogs where it had one M6 run), and
``clock_spine_half_1_0_net`` from 2,241 to 2,617 ohm; the banks' H-tree nets were unchanged. The
ECO destroys no clock wire itself (its Vt swaps keep wires); the detailed router takes up the
wires in each region that it repairs, and the ECO's main route (107 nets, 744 markers after the
first pass) and its hold pass (360 buffers, 551 nets, 868 markers after the first pass) both
repair across the die. Routing ``clock_spine_column_1_0_net`` again alone, from the ECO build,
gave the same jogs (2,699 ohm).

A trial kit-update ECO held the wires of the 30 nets with a non-default rule as special nets
during its routes (their shapes copied as special wires, their guides cleared). Its main route
ended with 0 markers, and the session then stopped with a heap corruption ("corrupted size vs.
prev_size in fastbins", signal 6) before the held wires were released. The trial is not in the
flow; the ECO build below comes from the flow as committed.
A second trial detached each held net's own wire during the route and attached it again after;
it ended the same way (signal 6 after the detailed route's last report). In both trials the
crashed session then stood for about 100 minutes before it ended.

The request-sync ECO run
------------------------

The build folder held the power-up run's top and the handshake run's bank builds. The steps, all
at ``NUM_THREADS=8``: ``make top-place`` (the placement made again from a7177e9, as above),
``flow/stages/clock_slew.tcl`` and ``flow/stages/functional_eco.tcl`` on the power-up run's final
database (the finish group's first three stages, whose inputs did not change, were not run
again, and its stamp was written for the new inputs), ``make top-gds top-kit-update top-views``,
then ``make top-eco`` with the flow as committed at 25ed32d.

========================================  ==========================  ==========================
Figure (flow reports)                     frozen top                  after the kit-update ECO
========================================  ==========================  ==========================
setup SS / hold FF                        +31.8 / +4.7 ps             +13.1 / +0.6 ps
cells, SLVT share                         28,941, 3.90%               29,329, 3.83%
banned cells of the kit update            2                           0
ECO changes                                                           30 added, 2 removed, 31
                                                                      resized, 0 moved (0.22%);
                                                                      Vt round, one flat round,
                                                                      one hold pass (360 buffers
                                                                      on 290 endpoints), 0 markers
kit update before the ECO (extracted)     setup -35.8 ps
========================================  ==========================  ==========================

The ECO's main route again took up the spine's wires (``clock_spine_column_1_0_net`` 2,010 to
2,690 ohm, the same as in the power-up run), and flat timing of the ECO build on its stage's own
extraction read the same figures as before: func SS insertion 562.4 ps, skew 122.9 ps, setup
+10.3 ps, hold +31.9 ps.

When the stalled session of the first trial ended, its make deleted the ECO build's
``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.sdc`` (make removes a failed rule's targets,
which the later run had written). The GDS, the reports and the sign-off run's export of the
database (``build/signoff_partial/dedup_top_eco/layout``) remain; the ECO build has to be made
again in any case (below).

Sign-off runs
-------------

=====================================  ==============================================================
Build                                  Result
=====================================  ==============================================================
bank, RTL of c9486ef                   ``signoff run signoff/dedup_bank.toml -j 3 --record``:
                                       SIGNOFF PASS, 28 passed
bank after the kit-update ECO          ``signoff run signoff/dedup_bank_eco.toml -j 3 --record``:
                                       SIGNOFF PASS, 29 passed
frozen top (25ed32d)                   ``signoff run signoff/dedup_top.toml -j 4 --record``:
                                       SIGNOFF PASS, 29 passed (equiv proved the functional
                                       ECO's netlist equal to the tree's synthesis; clocks 16 of 16;
                                       setup +31.8 ps, hold +4.7 ps; power 182.83 mW)
top after the kit-update ECO           ``signoff run signoff/dedup_top_eco.toml --only`` all but
                                       bench, coverage, mutants, gatesim, drc, rebuilt, faults and
                                       record (``--out build/signoff_partial/dedup_top_eco``):
                                       SIGNOFF FAIL, 23 passed; **clocks failed**: clock slew at TT
                                       60.243 ps against 60 ps on ``u_ingress1/skid_cfg_reg/CLK``
                                       (the leaf that the clock slew stage took to BUFx12f, 53.2 ps
                                       on the frozen top: the kit update raised it by 13%, not the
                                       8% that the stage's limit allows for); goals stopped only on
                                       the bench figure that the left-out bench check writes.
=====================================  ==============================================================

The frozen top's mutant check passed (93.3% of all, 100% of control) with two survivors: the
known one in the bank's hazard table, and a new one in the wrapper,
``rtl/dedup_clear_synchronizer.sv:14: u_output_fifo.u_request_sync.stage is never reset``. A bench
run that set the request flops' power-up values on the DUT caught that mutant (8 errors at three
Verilator seeds, with ``+period_ns=4.321``; the true RTL passed), but sign-off's design check
refuses a bench that reaches inside the design (``bench/inside``), so it is not in the bench. No
run through the ports alone that reaches that state was written. ``make check-power-up`` fails
on the same kind of fault (``scripts/check_faults.sh`` plants the flops shifting through the
reset).

Own checks
----------

On the frozen top's sign-off outputs: ``make check-flat-timing`` FAIL on its SS skew items alone
(func SS insertion 529.7 ps, skew 102.1 ps, setup +28.4 ps, hold +31.6 ps; func FF insertion
412.6 ps, skew 100.0 ps, setup +241.1 ps, hold +4.7 ps; shift SS setup +1958.7 ps);
``make check-view-agreement`` PASS (setup and hold); ``make check-ir`` PASS (sum VDD 2.10%, VSS
2.07%). On its final netlist: ``make check-reset`` PASS, ``make check-scan`` PASS (ten chains),
``make check-levels`` PASS (top SLVT 3.90%, channels 11.898 um). On the ECO build's netlist
before its removal: ``make check-eco-levels`` PASS (SLVT 3.83%, 0 banned cells), ``make
check-eco-scan`` PASS; ``make check-eco-reset`` ran after the removal and failed for want of the
netlist. ``make check-eco-flat-timing``, ``check-eco-view-agreement`` and ``check-eco-ir`` read a
whole sign-off run of the ECO build and were not run.

Open
----

- The ECO build's flat skew at SS, 122.9 ps against release 1.3's 112.2 ps, from the ECO's
  route taking up the spine's wires; no mend is in the flow.
- The ECO build's clock slew at TT (60.2 ps on ``skid_cfg``): the clock slew stage's limit
  allows 8% for the kit update, and this leaf's wire rose 13%.
- The frozen top's flat skew, 102.1 ps at SS (within release 1.3's 107.8 ps, over the 100 ps
  limit) and 100.0 ps at FF (at the limit, not under it).
- The wrapper's surviving mutant above.
- The ECO build's whole sign-off run and the own checks that read it.

The layout picture of the frozen top is ``runs/request_sync_top_final.png`` (``make
top-picture``: the clock tree's nets over the banks).

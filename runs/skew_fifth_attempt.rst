Flat skew, fifth attempt: leaf Vt trim and plain clock-to-output views in a clean run
=====================================================================================

The fifth attempt takes the leaf Vt trim and the bank views with plain clock-to-output arcs of
the trial on the fourth attempt's databases (``runs/leaf_trim_trial.rst``) into the flow, and was
run as a release candidate: ``make -j2 signoff NUM_THREADS=8`` on a clean clone of 96c4823 from an
empty build folder, at that commit from start to end (started 21:20, make ended 00:26 with
exit status 2),
with ``signoff run --release`` on the bank (``-j 3``) and the bank ECO (``-j 3``) beside it, once
their ``--record`` runs had ended. It is not a release: the
top's sign-off failed and the top's kit-update ECO build stopped. Release 1.2 (715abf1) stays
the released design.

A first clean run of 60d7fb6 (started 20:30) was stopped when the bank ECO's sign-off failed its
``clocks`` check: the trim had taken a bank leaf to 56.1 ps of clock slew at TT, which the kit
update's wire capacitance raised to 60.4 ps, over the 60 ps that sign-off allows on five register
clock pins. 96c4823 keeps a trimmed leaf's registers within 60 / 1.08 ps at TT.

Results
-------

========================================  =========================  ==========================
Figure                                    fourth attempt             fifth attempt (96c4823)
========================================  =========================  ==========================
bank sign-off                             PASS 28                    PASS 28, ``--release`` PASS 29
bank setup / hold, sign-off               +16.0 / +3.3 FF            +17.0 / +6.6
bank cells / power / SLVT                 21,642 / 21.54 mW / 1.95%  21,642 / 21.53 mW / 1.63%
bank insertion / skew, final flow report  229.4 / 62.6               229.4 / 54.2
bank ECO sign-off                         PASS 29                    PASS 29, ``--release`` PASS 30
bank ECO setup / hold / changed           +17.7 / +6.7 / 0.12%       +23.1 / +7.6 / 0.134%
top sign-off                              FAIL (``sdc``)             FAIL (``slack``, ``electrical``), 27 passed
top setup / hold                          +8.8 / +6.5 FF             +28.6 / -5.8 FF
top cells / power / SLVT                  28,772 / 182.56 mW         28,833 / 182.87 mW / 3.92%
top ECO build                             built                      stopped (DRT-1231)
flat skew at SS / FF, frozen build        116.1 / 97.2               117.3 / 92.1
flat insertion at SS                      532.3                      537.6
flat setup func SS / hold FF              +8.8 / -2.7                +28.5 / -5.8
view agreement, setup SS / hold FF        4.0 (late derate 1.0)      4.3 / 1.4, PASS
========================================  =========================  ==========================

Flat figures are from ``make check-flat-timing`` in the make, on sign-off's extraction; the
fourth attempt's are on the flow's extraction.

What failed, and why
--------------------

Excerpts of the make's log (96c4823):

.. code-block:: text

   SIGNOFF PASS dedup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dedup_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  electrical   12 of 13 items passed, 108 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: row0_cfg
   FAIL  slack        34 of 36 items passed, 110 s
           fail hold/func/FF: -0.00576 ns (at least 0), u_merge/fifo_data[50]_reg/QN to u_merge/g_bank[0].g_entry[1].stored[66]_reg/SI; 2 of 14534 endpoints miss, by 0.008146 ns in all
   SIGNOFF FAIL dedup_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL func SS clk_core skew 117.3 ps (limit 100.0)
   FAIL func FF hold WNS -5.8 ps, TNS -10.3 ps
   FIGURE view_agreement_worst_ps_SS 4.3
   FIGURE view_agreement_worst_ps_FF_hold 1.4
   [ERROR DRT-1231] Pin u_merge/g_bank\[5\].g_entry\[1\].stored\[64\]_reg/SI does not have access point
   dedup_top_eco: kit_eco failed, see build/dedup_top_eco/logs/kit_eco_hold.log


- Top ``slack``: hold at FF -5.8 ps from ``u_merge/fifo_data[50]_reg`` to the scan input of
  ``u_merge/g_bank[0].g_entry[1].stored[66]_reg`` and -2.4 ps from ``u_bank5`` into
  ``u_merge/g_bank[5].g_entry[0].stored[59]_reg``. The finished top was under 0 at FF on bank-to-merge
  lines (-5.9 ps worst, -45.5 ps in all), which the views with plain clock-to-output arcs
  now show to the top's own timing; the timing ECO put in 165 hold buffers on 162 endpoints, and then
  routed the whole design again, clock nets included. On the new extraction these two endpoints,
  which had kept the 8 ps margin before, were under 0, and the ECO had no step after its route
  for hold.
- Top ``electrical``: ``row0_cfg`` meets logic with no buffer. The timing ECO moves a row input's
  load up its hold chain, and for this port the chain's first cell was the port buffer, whose
  input is the port's own net.
- Top kit-update ECO: its hold pass (an incremental route of the nets that got hold buffers)
  stopped on a pin without an access point (DRT-1231), the scan input of
  ``u_merge/g_bank[5].g_entry[1].stored[64]_reg``. The stage's main route writes such nets down
  and runs again; its hold pass does not. The make's second phase (views and checks) built the
  top's ECO again and it stopped at the same pin, so the checks of the ECO build had nothing to
  read and failed.
- Flat skew 117.3 ps at SS: the trim ran after finish and before the top's timing ECO, whose
  full route moved the clock again. The merge's registers ended latest, at 537.6 ps, and the earliest
  sinks were bank registers at 387.6 ps early (481.1 ps late). The worst pair is
  ``u_merge/bank_credit[2]_reg`` (late) and ``u_bank6/in_ptr_q[15]_reg`` (early).

Changes after this run
----------------------

- The trim runs last, after the level's timing ECO or routing check, on the final extraction.
- A load of a row input never moves onto a net that a port drives.
- The timing ECO stops on any endpoint under 0 ps of hold after its route. A mend by hold buffers
  and a further full route was tried on this run's top in a scratch folder (finish, then the ECO
  with two such rounds): after the first route two endpoints were under 0 (``u_bank0/scan_in``
  -5.1 ps, ``u_bank4/scan_in`` -1.3 ps); they were mended, and the second route left three others
  under 0 (``u_ingress0/skid_held_reg/D`` -2.0 ps, ``skid_ptr[12]`` -0.9 ps, ``skid_key[23]`` -0.4
  ps). Each full route moves hold by several ps on endpoints that met the margin, so the trial
  was stopped and only the check was kept. Open: mend those endpoints without a full route (an
  incremental route of the new nets, with the kit-update ECO's retry for DRT-1231), or hold a
  larger margin ahead of the route.
- Open as well: the kit-update ECO's hold pass has no retry for DRT-1231.

None of these has been through a clean run. The trim after the ECO was measured only on the fourth
attempt's final databases (98.1 ps there).

Pictures
--------

``fifth_attempt_bank_final.png`` and ``fifth_attempt_top_final.png`` are generated files, drawn by
``flow/stages/image.tcl`` (``STAGE=6_final IMAGE_WIDTH=1200``) from the final databases of this
run (96c4823), the top's being the one that failed sign-off.

.. image:: fifth_attempt_bank_final.png
.. image:: fifth_attempt_top_final.png

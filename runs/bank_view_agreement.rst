Bank timing views against flat timing
=====================================

The top reads its eight banks through their Liberty timing views. Up to release 1.2 its own
timing read the crossbar lines into ``u_bank3`` and ``u_bank7`` about 52 ps more kindly than flat
timing did, and the kit-update ECO had to be closed against flat timing in rounds of its own.
``make check-view-agreement`` (``scripts/view_agreement.tcl``) now compares the two on the 20 worst
setup paths of the crossbar lines into the banks (the bank pin is the endpoint in the top's own
timing and a through point in flat timing) and on the 20 worst paths from the banks' outputs into
the merge, at SS in func mode, and fails on a difference of more than 5 ps.

Two causes
----------

- ``write_timing_model`` leaves ``set_timing_derate`` out of every arc: a model written with a late
  derate of 1.5 came out byte-identical to one without. The views are therefore written from
  run-time copies of the kit's Liberty whose cell delay tables carry the bank's early and late
  derates (``scripts/derate_liberty.py``, read with ``read_liberty -min`` and ``-max``), and the
  top's constraints set the banks' own cell delay derate to 1.0 late and 0.95 / 1.05 early, since
  the clock-to-output arcs come from the late analysis alone. On the bank's abstract this moved
  the setup arc of ``in_key[0]`` by 8.4 ps and its hold arc by 9.0 ps, against 9.2 and 9.9 ps that
  the derate gives on flat timing. The rest is wire delay inside the bank, which the copies do not
  scale (about 2 ps of the clock insertion at SS).
- The model is written with ideal port slews, so each setup and hold value is taken at 0 ps on
  the data pin and on the clock pin. In the top the data pins see 14 to 240 ps (median 101 ps) and
  the clock pin 61 to 67 ps. The bank's input buffers gain about 0.3 ps per ps of slew, and its
  clock root buffer 10 to 14 ps at the top's clock slew.

Path by path
------------

A placed and clocked top from a trial build (estimated wires) over the routed bank built from the
files of 50df869, derated views without slew tables, SS.

=======================================================================  =======  =======  ======
``u_crossbar/spine_payload[189]_reg`` to ``u_bank7/in_key[18]``, fall     own      flat     flat
                                                                                            slack
=======================================================================  =======  =======  ======
launch clock and the top's data path to the bank pin                     1387.35  1387.42  -0.07
bank pin to the register's D (input buffer at 0.2 against 110 ps slew)   61.24    94.74    -33.50
capture clock to the bank's root buffer                                  1359.81  1358.82  -0.99
root buffer to the register's clock pin (10 against 70 ps slew)          164.77   174.90   +10.13
setup                                                                    16.60    16.49    +0.11
slack                                                                    60.81    36.48    -24.33
=======================================================================  =======  =======  ======

On ``u_bank7/out_valid`` into ``u_merge/g_bank[7].g_entry[1].u_gate.u_icg/ENA`` the whole 14.1 ps
comes from the bank's root buffer (186.07 against 199.74 ps from the root to the output register
at 11 against 76 ps slew).

Fix and result
--------------

The views stage (1762c33) sets the clock pin's slew to 65 ps, the top's tree at the bank pins at
SS, writes the model at data slews of 10, 40, 80, 160 and 320 ps, and joins the setup and hold
values into tables on the constrained pin's slew (``join_slew_models`` in ``flow/lib/views.tcl``,
which stops if the models differ in anything but values). On the same data the check went from
28.3 ps worst (40 paths over 5 ps, FAIL) to 2.4 ps (PASS): 2.2 to 2.4 ps on the inputs, -0.1 to
1.4 ps on the outputs.

On the routed and signed-off top of e3bea46 (sign-off extraction of both levels, the views with
slew tables, the top's constraints with a late derate of 1.0 on the bank instances) the check
passed: at most 4.0 ps on the inputs and 1.2 ps on the outputs. Sign-off's ``sdc`` check then
failed that top, since it wants a late derate of at least 5% on every cell. The constraints at
b9434ca keep 5% on the banks, which derates the views' clock-to-output arcs twice late, about
24 ps at SS, so the check will fail on the outputs by about that much until the clock-to-output
arcs come from a session without the bank's derates, which the flow does not do yet.

Not covered: the check compares setup only, at SS. The 65 ps clock slew was measured at SS and is
used at every corner. The ECO views' stage has the same change and was not run on its own. The fix
came after the fourth attempt's run was started at 50df869, so that run's views have no slew
tables, and its ``make check-view-agreement`` is expected to fail. The change raises the bank
view's clock tree paths by about 12 ps, which moves the top's target for its own registers by as
much, so the top's alignment to the banks has to be judged again at the tree stage before the
next run.

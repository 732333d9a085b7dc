Leaf Vt trim and plain clock-to-output arcs: trial on the fourth attempt's databases
====================================================================================

The fourth attempt (``runs/skew_fourth_attempt.rst``) read 116.1 ps of flat skew at SS on its
routed builds against 97.5 ps at the tree stage, and -2.7 ps of flat hold at FF on bank-to-merge
lines that the top's own timing read as met. This trial applied the two changes of 60d7fb6 to
those routed databases, in a scratch build folder, before the clean run of 60d7fb6 was started:

- ``flow/stages/leaf_trim.tcl`` (``trim_leaf_vt`` in ``flow/lib/clock.tcl``) on the bank's final
  database of the clean-folder run of 50df869 and on the top's final database of e3bea46, each
  with its own final SPEF. The top's session read the fourth attempt's bank views.
- ``flow/stages/views.tcl`` with ``flow/stages/plain_model.tcl`` on the trimmed bank: check arcs
  from the derated Liberty copies, clock-to-output arcs from the kit's Liberty without derates.
- ``scripts/flat_timing.tcl`` on the trimmed netlists and the unchanged SPEFs (a Vt swap moves no
  wire), and ``scripts/view_agreement.tcl`` of eb10fd5 on the top of e3bea46 over the trimmed
  bank, setup at SS and hold at FF.

So these figures are a trial, not a build: the top was not rebuilt against the new views, and its
hold repair did not see them.

Trim
----

Bank (tolerance 5 ps before the median of the leaves' mean arrivals, margin 8 ps), late arrivals
at SS at the 5,193 register clock pins on the bank's own extraction:

=========  ======  ======  ======  ======  ======
Bank       min     p5      p50     p95     max
=========  ======  ======  ======  ======  ======
before     191.1   203.9   214.8   222.0   229.4
after      201.4   209.7   215.9   222.1   229.4
=========  ======  ======  ======  ======  ======

71 of 355 leaf buffers went one Vt slower (BUFx4 and BUFx4f SLVT to LVT), 17 of them a second
step (LVT to RVT). 11 stayed, since their registers would have kept under 8 ps of hold: the eight
leaves behind the capture gate (``clock_gate38``, 0.1 to 2.8 ps and one at -2.0 ps), and three
others at 2.2, 6.2 and 6.3 ps.

Top (tolerance 10 ps, margin 8 ps): 68 of 616 leaves one Vt slower in the first round and one more
in the second, one stayed on hold (7.8 ps). The merge's output gate, whose registers averaged
520.5 ps against the median of 505.8 ps, got its two delay buffers one Vt faster (BUFx4 LVT to
SLVT); its ICGx1 stayed LVT, since its SLVT twin is the smallest drive of its family and the kit
update bans it (a first session without that rule had swapped it, with the same figures). The
top's late arrivals at its 6,299 register clock pins went from p5 493.9, p95 511.7, max 532.3 ps
to p5 497.5, p95 511.0, max 522.6 ps.

Flat timing
-----------

func mode, flow extraction, ``scripts/flat_timing.tcl`` of 60d7fb6:

=================================  ==============  ==============  ==============
Figure                             fourth attempt  bank trimmed    both trimmed
=================================  ==============  ==============  ==============
skew at SS                         116.1           107.7           98.1
insertion at SS                    532.3           532.3           522.6
skew at FF                         97.2            97.2            95.7
setup SS / FF                      +8.8 / +222.0   +8.8 / +222.0   +8.8 / +222.0
hold SS                            +35.4           +36.7           +36.7
hold FF                            -2.7            -0.5            -0.5
=================================  ==============  ==============  ==============

The worst pair at SS with both trimmed is ``u_merge/read_select[1]_reg`` (late) and
``u_bank1/in_ptr_q[15]_reg`` (early), a register behind one of the capture gate's leaves that
the hold margin kept. The hold miss at FF is on the same bank-to-merge lines; it is the top's hold
repair, run against views whose early arcs are right, that should close it, and this trial did
not rerun it.

Views
-----

The plain session's clock-to-output arcs are about 1/1.05 of the derated ones (``ctl_idle`` at
the smallest load: 347.8 against 364.5 ps at SS, 198.8 against 207.8 ps at FF). The bank's ratio
of early to late arrival at its 188 outputs, without derates: 0.9518 (``out_key[124]``) to 0.9669
at FF, 0.910 to 0.953 at SS (187 outputs, measured first on the untrimmed bank). With the top's early scaling of
0.90 the view stage's check reads 0.95 x 0.9518 = 0.9042 at FF, above 0.90, and passes.

View agreement on the top of e3bea46 with the constraints of 60d7fb6 (5% late derate on the
banks, early scaling 0.90), own timing through the new views against flat timing over the
trimmed bank:

- setup at SS: the 20 worst crossbar lines into the banks 3.8 to 4.0 ps, the 20 worst bank lines
  into the merge -1.7 to 0.0 ps; worst 4.0 ps, PASS. With the views of the fourth attempt and
  these constraints the outputs would have differed by about 24 ps (derated twice).
- hold at FF: inputs 0.4 to 0.7 ps, outputs 0.7 to 1.5 ps, own timing the kinder; worst 1.5 ps,
  PASS. The two worst bank-to-merge hold paths read +0.2 and +0.8 ps in own timing and -0.5 ps
  flat.

Output FIFO reset handshake: the top laid out again
===================================================

The run is one ``make -j2 signoff NUM_THREADS=8`` on a clone of the repository from an empty
build folder, started at 16:30 at 7ba3f40 (the RTL change). The clone was moved to be9723d and
then 8dd5aa3 while it ran. Those commits change the bench, the top's sign-off configurations and
documents, none of which is an input of a flow stage, and every sign-off run of the make ran at
be9723d or later (the top's crossing entries and extra bench runs are in be9723d). ``signoff run
--release`` ran on the bank configurations at 8dd5aa3 once their ``--record`` runs had ended
(``-j 3``). The run had not ended when this record was written (below).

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
examined. The stage took 110 minutes, against about 40 in release 1.3.

=============================================  ========================  ===============================
Figure                                         release 1.3 (ae1a23f)     handshake run (8dd5aa3)
=============================================  ========================  ===============================
top sign-off                                   PASS 29, --release 30     PASS 29, --release not ended
top setup SS / hold SS / hold FF, sign-off     +26.3 / +35.3 / +8.1 ps   +21.4 / +33.8 / +6.0 ps
top synthesis / placed cells                   20,904 / 28,866           21,029 / 29,504
top power / IR (worst rail)                    182.87 mW / 1.74%         182.40 mW / 1.74%
top SLVT, flow report after the trim           3.59%                     3.51%
top register clock arrivals after the trim     p5 494.4, max 529.0 ps    p5 508.1, max 578.2 ps
=============================================  ========================  ===============================

The top's latest registers are now the FIFO's core-side flops and the merge's output register at
the east end of the spine: the flow's clock report gives 549.4 ps at ``u_merge/fifo_data[129]``
and 560.6 ps at ``u_output_fifo/u_marker_sync`` at the tree stage (``4_1_tree_clock.rpt``), and the trim's report a
maximum of 578.2 ps over the top's 6,309 register clock pins, against 529.0 ps in release 1.3.

Flat timing of the new top over its banks, run by hand on the make's sign-off outputs while the
make went on (``FLAT_WORK=build/checks/flat_timing_hand sta -no_init -exit
scripts/flat_timing.tcl``), before the make's own ``make check-flat-timing``:

.. code-block:: text

   PASS func SS setup WNS 20.5 ps, TNS 0.0 ps
   PASS func SS hold WNS 33.8 ps, TNS 0.0 ps
   PASS func SS clk_core insertion 578.2 ps (limit 595.0)
   FAIL func SS clk_core skew 158.2 ps (limit 100.0)

So the flat skew at SS is 158.2 ps against release 1.3's 107.8 ps, a regression of this layout,
and the insertion is 17 ps under its limit. The FF corner and the shift mode had not finished when this was written.

Open
----

- The top's kit-update ECO build of this RTL was in its hold pass when this record was written
  (after its route: setup +10.8 ps at SS, hold -13.6 ps at FF, TNS -1129.6 ps), so it has no
  sign-off run, and ``make check-eco-flat-timing`` has not run. The make was still running
  then. Its build folder is not kept by the repository, and the next run of ``make signoff``
  repeats what is missing.
- The make's own checks (reset, scan, levels, IR, view agreement, faults) had not run on this
  build.
- ``signoff run --release`` on the new top had not ended.
- The flat skew, already over its limit, gets worse (see above); its rows stay in
  ``signoff/pending``.
- The ECO's full route made 149 hold misses on the merge's gated output register, and the cause
  was not examined.

Flat clock skew at SS, split into its parts (release 1.2 builds)
================================================================

The flat skew of ``clk_core`` at SS is the one open item of both levels (124.4 ps on the frozen
build, 121.3 ps after the kit-update ECO, limit 100 ps; ``signoff/pending`` row ``clock_skew``).
The flat-timing script measures it as the late arrival at one sink less the early arrival at
another, less the late-early difference at their last common pin, over every register and macro
clock pin of the top and the eight banks. This record splits that figure into its parts, to aim
a fourth attempt. Nothing was changed in the design or in the check.

What was run
------------

``scripts/skew_decomposition.sh`` (``make skew-decomposition``, ``make
eco-skew-decomposition``), on the sign-off outputs of the release 1.2 run (715abf1) in its clone,
func mode at SS. It runs ``scripts/flat_timing.tcl`` four times: as built; with the constraints'
``set_timing_derate`` lines commented out in a run-time copy; with a run-time copy of the kit's SS
Liberty in which every input pin's ``rise_capacitance_range`` and ``fall_capacitance_range`` is
narrowed to its upper value; and with both. It judges nothing. It was seen to stop with its error
on a missing Liberty folder and on constraints without a derate line; the second of those stopped
without its message at first (``set -e`` on the empty ``grep``), which was fixed after the two
runs below and does not touch their path. Each run took about three minutes (four sessions side
by side).

Why the capacitance ranges: the clock paths of the worst pair, reported with
``full_clock_expanded`` in a flat session, show the early arrival on the shared trunk at about
0.77 of the late one (``clock_trunk_1``: 24.7 ps late, 19.1 ps early), where the 5% derate alone
gives 0.90. The loads differ: 16.0 fF late and 13.7 fF early on the same trunk net. The kit's
Liberty gives each input pin a capacitance range (INVx13_ASAP7_75t_SL, pin A:
``rise_capacitance_range (5.27612, 7.4463)``), and the early analysis loads every net with the
lower value, so every early stage is faster by more than the derate.

Results
-------

.. code-block:: text

   frozen build (make skew-decomposition)
   case            skew_ps insertion_ps  pair (late, early)
   as_built          124.4        547.0  u_bank3/u_probe_engine/g_entry[8].key[11]_reg/CLK, u_ingress0/main_key[60]_reg/CLK
   no_derate          90.7        520.9  u_bank3/u_probe_engine/g_entry[8].key[11]_reg/CLK, u_ingress0/main_key[60]_reg/CLK
   one_cap            91.3        547.0  u_bank3/u_probe_engine/g_entry[8].key[11]_reg/CLK, u_crossbar/lane1_first[4]_reg/CLK
   neither            55.9        520.9  u_bank3/u_probe_engine/g_entry[8].key[11]_reg/CLK, u_crossbar/lane1_first[4]_reg/CLK

   kit-update ECO build (make eco-skew-decomposition)
   as_built          121.3        562.4  u_bank3/u_probe_engine/g_entry[0].key[20]_reg/CLK, u_bank1/u_probe_engine/u_hazard_table/issue_probes[3]_reg/CLK
   no_derate          86.3        535.6  (same pair)
   one_cap            94.9        562.4  (same pair)
   neither            58.5        535.6  (same pair)

Reading
-------

- Of the frozen build's 124.4 ps, the spread of the arrivals themselves is 55.9 ps; the 5% derate
  on the unshared tree adds about 35 ps (55.9 to 91.3 ps, as the review of the plan expected:
  "about 35 ps", design review, B4), and the Liberty's capacitance ranges add about
  33 ps more (91.3 to 124.4 ps). The plan's split of 100 ps (bank pins within 25 ps, a bank's
  sinks within 45 ps, derate and margin the rest) did not count the capacitance ranges.
- The check stays as it is: the early arrival with the lower pin capacitances is the kit's own
  early timing, which sign-off's hold checks use too. The item stays open at 124.4 ps and 121.3 ps.
- To meet 100 ps with the same unshared tree, the spread of the arrivals must come down from
  about 56 ps to about 31 ps at SS, or the unshared part of the tree must shrink, since both the
  derate and the capacitance ranges scale with it. The late end is always a bank's gated probe
  entry register (547.0 ps, behind its ``u_icg`` and four more buffers); the early end is a
  top register at the row inputs or the crossbar, or, after the ECO, a bank's ungated hazard-table
  register. A fourth attempt would take the gated branches of the bank earlier (the bank's own
  skew at SS is 54.6 ps against its 45 ps share, ``closure_pass.rst``), and the top's row-input
  and crossbar registers later, to the banks' extracted insertion at the tree stage.

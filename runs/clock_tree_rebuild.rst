Clock trees rebuilt for the flat skew (tree stage)
==================================================

The flat skew of ``clk_core`` at SS was 124.4 ps in the release 1.2 run (715abf1), of which 55.9 ps
was the spread of the arrivals and about 68 ps the derate and the Liberty's capacitance ranges on
an unshared path of about 350 ps (``runs/clock_skew_decomposition.rst``). This record covers the
trees tried at the tree stage before the fourth attempt was routed. Every figure here is at SS on
placement estimates, from the tree stage's own report or from flat timing of the two clocked
databases (``make tree-flat-timing``). The routed figures are in the run record of the attempt.

Bank
----

Variants of the bank's tree stage, run side by side from one placement (3 or 4 threads each).
Insertion and skew are the stage report's (late arrival with derate, less early arrival, no
common path credited); the spread is that of the registers' nominal arrivals.

=============================================================  =========  ======  ======
Tree                                                           insertion  skew    spread
=============================================================  =========  ======  ======
stock builder, BUFx4 to BUFx12f (release 1.2 flow)             247.1      57.7
stock builder, BUFx8 to BUFx24                                 290.1      71.8
stock builder, BUFx8 to BUFx24, gates ICGx4                    254.3      60.2
the same with clustering 24/40 um, or -balance_levels          254.2      59.7
script, gates at their leaves' middle, BUFx24 drive            223.0      64.9    39
the same with leaf drive steps to the 90th percentile          217.6      57.8    34
the same to the 97th percentile, then delay buffers and steps  223.7      52.1    25
=============================================================  =========  ======  ======

- Stronger buffers alone made the stock tree slower: the builder then added levels. Larger
  clusters and ``-balance_levels`` changed nothing, because it builds the gates' tree and the free
  registers' tree apart and pads the free one to the gated one.
- In the script's tree every gated register sits behind four cells and the clock gate, against
  nine. The gate's own net was the slowest stage (52.7 fF, 163 ps slew with ICGx5 driving eight
  leaves), so each gate drives one BUFx24 at the middle of its leaves.
- The delay buffers of the old leaf balance move a leaf by about 30 ps, which is coarser than the
  spread they correct. Drive steps of the leaf buffers (BUFx4 to BUFx24) move a leaf by a few ps.
  Leaves still early at the smallest drive get a delay buffer and the steps run again.

Top
---

The H-tree from the centre to a bank pin is 278 um on every branch. Timed on M7 at the tree stage
(on M5 it read 404 ps at the bank pins, against about 310 ps on the routed release 1.2 builds):

===================================================  ===================  ============
H-tree                                               centre to bank pin   bank pins
===================================================  ===================  ============
INVx13 every 90 um, four stages (release 1.2)        154 ps               319.6 ps
BUFx24 every 170 um, three stages                    164 ps               327.4 ps
INVx13 every 60 um, six stages                       162 ps               338.6 ps
===================================================  ===================  ============

The H-tree stays as it was. The top's leaves get the same drive steps as the bank's, towards the
90th percentile of the top's own leaves.

Flat timing at the tree stage
-----------------------------

=======================================================  ======  ======  ======  ======  =========
Bank tree, top tree                                      skew    spread  derate  caps    insertion
=======================================================  ======  ======  ======  ======  =========
stock, release 1.2 top on M5 estimates                   104.4                           643.9
script with leaf balance, top on M7                      110.6   44.6    33.7    32.3    542.5
the same, top leaves in drive steps                      104.5   44.8    33.7    26.0    542.7
script with drive steps, top leaves in drive steps       87.0    26.6    34.2    26.2    538.3
=======================================================  ======  ======  ======  ======  =========

Derate and capacitance ranges are the steps of ``scripts/skew_decomposition.sh`` (as built less
one capacitance, and one capacitance less neither). The top in the last three rows was clocked
against the routed views of the second bank tree, so its registers were not balanced to the last
bank tree's views. In the last row the late end is a top register (``u_output_fifo``'s read
pointer synchronizer, 512.7 ps), the banks' registers arrive at 486.1 to 511.2 ps and the top's own
at 493.4 to 512.7 ps.

The routed bank's registers arrive about 12 ps earlier than its tree-stage estimate says, so the
rows above misjudge where the top's registers should sit. The last rounds time the placed and
clocked top over the routed bank instead (its netlist and extracted SPEF), with the top's tree
built against that bank's views:

=======================================================  ======  ======  ======  ======
Top's target for its registers                           skew    spread  banks   top
=======================================================  ======  ======  ======  ======
pins + middle of the view's shortest and longest path    103.7   36.7    496     482
pins + longest path less 12 ps, own 90th percentile      103.8   45.7    496     514
pins + longest path, leaves balanced to it               101.3   43.0    501     505
=======================================================  ======  ======  ======  ======

(banks and top: median nominal arrival of their registers, ps). The first target put the top's
registers 14 ps before the banks' median. In the second, the leaf balance aimed at the 90th
percentile of the top's own sinks and ratcheted upwards in each pass. In the third, the leaf
balance and drive steps aim at the spine target, and the two medians agree within 4 ps. The
remaining spread is the banks' earliest register (``u_bank7/u_region_counters/freeze_request[3]``,
478 ps nominal against a 5th percentile of 490 ps) against the top's latest (``u_merge``, 521
ps). The third is the tree of the fourth attempt (50df869). Its derate and capacitance ranges add
34.2 and 24.1 ps. The capacitance ranges cost 9 ps less than in release 1.2, but the derate as
much, since the top's registers are clocked as late as the banks' and their unshared path is
still about 350 ps (the bank's register about 310 ps).

Flat skew of the handshake top: the merge's output gate and its tap
===================================================================

The handshake run's frozen top (8dd5aa3, ``runs/fifo_handshake_run.rst``) reads 158.2 ps of flat
skew at SS, against 107.8 ps in release 1.3, and its latest sinks are the 170 registers of the
merge's output register ``u_merge/fifo_data``, clocked through ``u_merge/u_output_gate``. This
record finds why, and times one change to the tree stage in a scratch trial. The change is not in
the flow: it moved the skew by 8 ps at the finish stage, cost setup, and leaves the merge's gated
registers the late end. Every figure below is at SS with the late derate.

Cause
-----

The top's tree script (``flow/dedup_top/clock.tcl``, spine sinks) gives each clock gate to the tap
of the bank column nearest to the gate, and each tap's group is then brought to the target by
delay buffers at the tap. The tree builder, run afterwards on the gates' output nets, moves each
gate towards the registers that it clocks. Printing the gates' places around
``clock_tree_synthesis`` in a run of the tree stage on the handshake run's placed top (same
database, same figures as the run's own tree stage):

- all 31 gates moved, by 6 to 50 um;
- 30 stayed nearest to the column that they were given;
- ``u_merge/u_output_gate.u_icg`` went from x 353.0 um, nearest column 2 (x 394.6 um), to 302.6
  um, beside its registers (their middle is at x 293.4 um). It was the only sink of the tap
  ``clock_tap_2_gated``, whose driver stands at x 394.6 um, so the gate ended 92 um from it.

The tap's group then read 479.4 ps against the target of 524.8 ps. One delay buffer (BUFx4,
LVT) at the tap, which now drives the 92 um wire alone, took it to 541.9 ps on the placement
estimate. After routing, at the frozen top's end (after the leaf trim, which took that buffer to
SLVT), the output register's clock pins arrive at 569.1 to 578.2 ps, against a median of 520.2 ps
for the merge's other gated registers and about 510 to 515 ps for the free ones.

Trial
-----

In a scratch clone of 8dd5aa3, the tree script gave each gate the column nearest to the middle
(in x) of the cells on its output net, where the tree builder puts it::

    if {[string match ICG* [[$inst getMaster] getName]]} {
      set xs {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend xs [expr {[lindex [[$load getInst] getLocation] 0] / double($dbu)}]
        }
      }
      if {[llength $xs]} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      }
    }

The output gate then joined ``clock_tap_1_gated`` with the merge's 16 other gates, and
``clock_tap_2_gated`` was not built. Stages were run by hand with the handshake run's placed top,
bank views and bank. The baseline was the handshake run's own databases: its tree stage, its
global route, made again from its ``4_cts.odb``, and its finish, made again from its
``5_route.odb``. The global routes ran at 3 threads each; the finish stage ran at 4 threads in
the trial (after its route at 4) and at 2 in the baseline.

Tree stage (placement estimates, ``flat_timing.tcl`` over the bank's tree-stage estimate):

=============================================  ==============  ==============
Figure                                         baseline        trial
=============================================  ==============  ==============
``clock_tap_1_gated``, registers, middle       2,672, 531.2    2,842, 537.3
flat skew / insertion                          98.0 / 549.4    95.0 / 546.4
latest sink                                    fifo_data[129]  g_bank[5] stored
=============================================  ==============  ==============

Global route (the stage's own estimate, ``estimate_parasitics -global_routing``), clock pin
arrivals:

=============================================  ====================  ====================
Group (median / max, ps)                       baseline              trial
=============================================  ====================  ====================
``u_merge/fifo_data`` (170)                    499.2 / 503.6         483.4 / 488.3
merge's other gated registers (2,672)          477.7 / 484.7         479.9 / 487.4
free registers (crossbar, hash, ingress)       about 461 to 466      about 459 to 464
setup SS / hold FF (flow report)               +23.1 / +8.1 ps       +23.2 / +8.7 ps
=============================================  ====================  ====================

Finish stage (routed, flow extraction, before the timing ECO and the leaf trim; flat timing over
the signed-off bank, func at SS):

=============================================  ====================  ====================
Figure                                         baseline              trial
=============================================  ====================  ====================
flat skew / insertion                          140.6 / 555.4 ps      132.7 / 547.3 ps
flat setup / hold                              +17.0 / +33.3 ps      +1.6 / +26.7 ps
``u_merge/fifo_data`` median / max             550.8 / 555.4         542.0 / 547.3
merge's other gated registers, median / max    531.0 / 539.1         537.8 / 546.7
free registers, medians                        500 to 505            494 to 499
flow report: setup SS / hold FF                +13.4 / -16.8 ps      -0.4 / -20.9 ps
=============================================  ====================  ====================

The trial's timing ECO and leaf trim were stopped unfinished, so there is no final figure.

Reading
-------

- The output register's outlier goes (−9 ps at finish).
- The merge's whole gated group, 2,842 registers on one tap, is then the late end. At finish its
  median is 31 ps (baseline) and 41 ps (trial) after the free registers' medians.
- The spine's shared delay chain brings the latest group to the target with one buffer of about
  26 ps. It overshot by 6.4 ps in the baseline and by 12.5 ps in the trial, whose group started
  later with the output gate's load.
- Routing then moves that group a further 16 ps (baseline) and 22 ps (trial) later than the free
  registers, against the tree stage's estimate.
- The trial's flat setup at finish is 15.4 ps lower. Its worst paths were not read.

A change worth a full run would need three parts:

- the gate assignment above;
- a shared chain that stops short of the target rather than past it;
- the merge's gated group split over more than one tap, or its subtree driven harder.

It is not taken into the flow here, since each part changes the top from its tree stage on.

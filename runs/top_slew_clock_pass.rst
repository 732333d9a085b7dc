Top pass: slew into the banks, bank clock pins, the timing ECO's routing
========================================================================

Runs, in order, all on the bank of f115aea and its hand-off views:

- a session on the final top of f115aea with its extracted wires, listing every net by its worst
  pin slew at SS, and flat timing sessions listing clock arrivals by module (scratch scripts
  under ``build/diag``, not kept);
- ``make top-gds NUM_THREADS=8`` from the floorplan with the slew limit in the top's constraints
  (8ff8ca4), whose timing ECO was stopped or failed three times (below);
- ``make top-gds NUM_THREADS=10`` from the finish stage with the timing ECO of 4c8d08d, then
  ``signoff run signoff/dedup_top.toml -j 10 --record`` and ``make check-flat-timing
  check-scan check-reset check-levels check-ir`` on that database.

Slew into the banks
-------------------

The last sign-off run failed six driver pins over the 320 ps limit, and flat timing failed setup
through the same nets. Timed on its extracted wires, the top had 188 nets with a pin within 10% of
the limit at SS and 166 over it, almost all ending on a bank pin of the east column::

    net12338          u_bank4/ctl_threshold[4]  935.9 ps  (260 um, 4 loads)
    bank_in_key[919]  u_bank7/in_key[23]        596.5 ps  (200 um, 2 loads)
    bank_in_key[922]  u_bank7/in_key[26]        586.7 ps  (202 um, 2 loads)

The banks' timing views carry no slew limit on their input pins, so neither ``repair_design``
nor sign-off's electrical check judged the far end of these nets, and only the drivers whose own
pin went over were seen. The flat path that failed by 23.0 ps spent 274 ps in the bank's first
input buffer, behind a 392 ps edge.

The top's constraints now set the kit's 320 ps on the whole design. Repair at placement found 45
nets over it and put in 684 buffers, and at global route 13 nets and 31 buffers. On the finished
top of this build, before its timing ECO, flat timing at SS read setup +4.0 ps (was -23.0 ps) and
hold +33.0 ps. The timing ECO also puts a repeater halfway to the far loads of a net that still
comes within the slew margin on the extracted wires (8 nets on this build, 2 of them over 320 ps
by up to 6.5 ps).

Clock skew
----------

Flat timing counts skew as the late arrival at one sink less the early arrival at another, less
the late-early difference on their shared path. Beyond the trunk the early arrival is about four
fifths of the late one at SS (the derate and the slower edges of the late analysis together), so
with about 380 ps of unshared tree the derate alone takes some 75 ps of the 100 ps limit. Every
register, in the top and inside the banks, then has to arrive within about 25 ps of the others.

Two things spread them wider on this build:

- The bank clock pins, balanced within 2 ps on placement estimates, came out 18 ps apart on the
  extracted wires, with the east banks earliest::

      u_bank3 278.8   u_bank7 278.8   u_bank6 287.6   u_bank2 287.9
      u_bank4 291.9   u_bank0 294.2   u_bank5 294.8   u_bank1 296.9 ps (late, SS)

- The top's leaves follow the tree stage's 90th percentile, which the merge's gated branch set on
  this build (its tap 25 ps after the others on estimates, 642 leaf delay buffers against 121 on
  the last top). Flat timing of the finished top put the top's registers at 506 to 545 ps late
  and the banks' at 483 to 529 ps, for a skew of 120.5 ps from ``u_merge/fifo_data[110]_reg``
  (late) to a register of ``u_bank7`` (early).

The timing ECO now balances the bank clock pins on the extracted wires by the Vt of the H-tree's
inverters that serve banks alone, largest subtrees first. The swap keeps footprint and wires.
Since a Vt swap can only slow a bank, the pins meet at the latest one::

    clock_half_1_1 to R, about 7.0 ps later for u_bank2, u_bank3, u_bank6, u_bank7
    clock_half_1_0 to L, about 2.8 ps later for u_bank2, u_bank3, u_bank6, u_bank7
    clock_column_0_0 to L, about 3.2 ps later for u_bank0, u_bank4
    clock_column_3_0 to R, about 7.9 ps later for u_bank3, u_bank7
    clock_u_bank4_cross_0 to L, about 2.6 ps later for u_bank4
    clock_u_bank5_cross_0 to L, about 2.7 ps later for u_bank5
    bank clock pins spread over 18.1 ps, 6 Vt swaps, about 0.9 ps left

This did not lower the skew. With every bank at the latest pin, the banks' latest register
moved up with the east banks, and the skew on the final database is 121.1 ps, from
``u_bank3/u_probe_engine/g_entry[8].key[11]_reg`` (late) to ``u_ingress0/main_key[60]_reg``
(early). What sets it is the top's own spread. Two attempts at that were stopped:

- On the f115aea top, a clock pass in a session of its own raised every top leaf that arrived
  before the middle of the banks' view (495 ps) by a buffer ahead of its driver, 210 leaves. The
  banks' registers sit mostly near their latest insertion, so the target was low.
- On this build, the pass moved each top leaf into the window that the banks' earliest and latest
  registers leave, by buffers ahead of early leaves and by taking out one or two of the tree
  stage's delay buffers on late ones (169 taken out). Routing the 154 changed clock nets again
  stuck at 51 markers on them and on the merge's gated clock nets.

Routing of the timing ECO
-------------------------

Every incremental detailed route of the timing ECO on this build stopped once on the scan pins of
a merge register, even with no net changed::

    [ERROR DRT-1231] Pin u_merge/g_bank\[5\].g_entry\[1\].stored\[117\]_reg/SE does not have access point

With that net's wires destroyed the second route started, but it never cleared the crossbar's
area: 8 repeaters and 146 hold buffers left 320 markers after 64 iterations, and 2 repeaters and
48 hold buffers left 316, which two further rounds on the 106 nets named in them did not change.
The timing ECO now destroys every wire after its edits and routes the whole design again from a
new global route with the route stage's layer adjustments, as the route stage does. With the
flow's own margins again (146 hold endpoints under 8 ps, 8 nets within 10% of the slew limit,
407 nets changed) it routed clean in 22 minutes at 10 threads, much as the route stage had::

    route stage   7642  1117  520  7  2  2  0 markers by pass
    timing ECO    7973  1118  590 17  1  1  0 markers by pass

    eco: before: setup SS 6.7 ps (tns 0.0), hold SS 35.7 ps (tns 0.0), setup FF 240.6 ps (tns 0.0), hold FF -4.6 ps (tns -25.0)
    eco: router markers after the ECO: 0
    eco: after: setup SS 15.0 ps (tns 0.0), hold SS 36.2 ps (tns 0.0), setup FF 217.8 ps (tns 0.0), hold FF 6.6 ps (tns 0.0)

The row inputs carry 901 hold cells after it (899 before, 867 on the last top).

Results
-------

The last top is that of f115aea (``closure_pass.rst``). Flat timing reads both levels' final
netlists and the sign-off runs' SPEF, one corner a session.

==============================================  ======================  ======================
Figure                                          last top (f115aea)      this top (4c8d08d)
==============================================  ======================  ======================
sign-off verdict                                FAIL, electrical        OPEN, electrical
pins over the slew limit at SS (sign-off)       6, worst 392.4 ps       4, worst 368.9 ps
bank pins over the limit (own session)          166, worst 935.9 ps     not read by sign-off
setup / hold, top (sign-off run)                +9.7 / +8.1 ps          +2.0 / +6.6 ps
flat setup, func SS                             -23.0 ps (TNS -180.6)   -8.4 ps (TNS -67.0)
flat hold, SS / FF                              +32.9 / +4.6 ps         +33.0 / +4.5 ps
flat insertion, SS / FF                         521.9 / 402.7 ps        544.0 / 405.6 ps
flat skew, SS / FF                              114.5 / 96.3 ps         121.1 / 92.8 ps
bank clock pins, spread at SS                   not measured            18.1 ps before, 0.9 after
cells (without taps and fill)                   28,162                  29,783
hold cells on the row inputs                    867                     901
SLVT share                                      4.37%                   4.02%
routing check, LVS, DRC                         pass, pass, 0           pass, pass, 0
==============================================  ======================  ======================

Scan shift through all ten chains and the four-state reset simulation (RTL and netlists) pass
on this top; ``make check-levels`` passes (channels 11.898 um).

Open
----

- Four pins over the slew limit at SS. The ECO judged slew on the routes it started from and then
  routed the whole design again, and these four nets came out longer. A second slew check on the
  ECO's own extraction, with its repeaters routed incrementally, is the next step.
- Flat setup on the row inputs, -8.4 ps. The constraints count the 450 ps row budget from the
  register nearest the mean clock arrival. On flat timing that is a bank register
  (``u_bank4/u_probe_engine/g_entry[6].key[17]_reg``, 515.0 ps), 15 to 30 ps after the top's own
  registers, which the top's sign-off run counts from and passes. The crossbar's paths into the
  banks, which failed by 23.0 ps, now pass.
- Flat skew, 121.1 ps at SS. The top's leaf target should come from the banks' extracted
  insertion at the tree stage rather than from the top's own 90th percentile, so that the top's
  registers land inside the banks' range without moving clock nets after routing.
- The kit-update ECO of this top (``kit_eco_top.rst``) has not been run.

Closure pass: budgets from the placed top, balanced leaves, delay cells for hold
=================================================================================

Runs, all with the flow of a12d00b and later as named:

- ``make bank-views bank-gds NUM_THREADS=10`` from the floorplan on (synthesis unchanged), then
  ``signoff run signoff/dedup_bank.toml -j 6 --record`` and ``make bank-kit-update``;
- a development top on the new bank's abstract after global route
  (``make top-grt BUILD=build/topdev BANK_VIEW_DIR=...``), read at global route;
- ``make top-gds top-picture NUM_THREADS=8`` on the bank's final views;
- ``make signoff`` on those databases (both sign-off runs with ``--record`` and the project's
  checks), ``make top-kit-update``.

Two bank builds were stopped in detailed routing and started again, once to free the delay cells
for hold (below) and once because the first derived input minimum of 15 ps on ``ctl_frozen`` made
the hold repair put an ``HB4xp67`` (105 ps at SS) on a path whose 830 ps budget leaves 248 ps
(global-route setup -11.8 ps). Each input group now has its own minimum.

Locked limits at freeze
-----------------------

The lock now carries the outline fixed at freeze as a goal on ``die_area_um2`` (bank 13,992 um2,
top 200,611 um2) and a top cell ceiling of 42,000. ``signoff run --only lock`` passes at both
levels. The plan's top size is 21,000 cells, from its synthesis at freeze (about 20,900), since the
first estimate of 16,000 left out the FIFO storage and the merge's buffering.

Row inputs at the top
---------------------

Every row bit feeds the skid register and the main register's input mux. Both registers sit behind
clock gates, and at FF the skid register is clocked 96 ps after the reference register from which
the 0 ps minimum input delay counts (321.5 ps early against 417.3 ps late on the last top's
extracted wires). Most of that is the 5% derate on both sides of a 320 ps insertion with no common
path to credit, since the input's launch is the reference pin, so the hold need is real. On the
last top, repair met it with strings of nine or ten ``BUFx2`` on the shared stem, and the main
register paid for the skid register's delay in setup::

    row0_key[59] -> hold21275 -> hold20134 -> hold21276 -> hold18297 -> hold21277 -> hold20135
      -> input17479 -> hold20136 -> hold18298 -> hold20137 -> {skid_key[59]_reg/D, _1105_ (AO21)}

Two changes, both at the cause:

- Hold repair uses the kit's delay cells ``HB1xp67`` to ``HB4xp67`` in RVT (the platform's ban on
  fractional drives had barred them; the kit update bans only their SLVT versions). On the same
  placed top, the clock-tree stage put in 3,391 ``BUFx2`` without them and 983 ``HB4xp67`` with
  them, and setup TNS at SS fell from -2,211.7 to -730.8 ps on the stage's estimates.
- The timing ECO moves the main register's mux input up the chain to the earliest net at which its
  own hold still keeps the 8 ps margin, and the skid register keeps the whole chain. On a copy of
  the last top's final database: 21 loads moved, setup at SS -8.3 -> +6.2 ps, hold at FF 5.8 ->
  8.1 ps, 0 router markers. Its ``repair_design`` had been free to use every Vt and the barred
  drives (an ``HB1xp67_ASAP7_75t_SL`` it put in failed the slew limit), so it now keeps to RVT, with
  the flow's 10% slew and capacitance margins.

Bank pin budgets and flat setup
-------------------------------

Flat timing of the last build failed setup by 53.7 ps from the crossbar into the banks' input
registers. The bank's constraints gave every input a minimum of 0 ps from the bank's mean clock,
so the bank put 651 hold buffers behind its input pins, and in flat timing they sat on top of the
top's 700 ps from its register to the bank pin (219 ps of it the last wire)::

    u_crossbar/spine_payload[331]_reg/CLK   531.2
    place11515/Y                           1230.2   (top's side)
    u_bank3/hold4333/Y                     1449.5   (last wire and the bank's first hold buffer)
    u_bank3/in_partition_q[0]_reg/D        1565.7   required 1512.0, slack -53.7

``scripts/port_budgets.tcl`` measures the top's side of each bank pin on flat timing, one corner a
session, from the bank's mean clock: the shortest arrival at FF and the longest at SS. The bank's
constraints now take those figures (the plan's section on bank pin budgets has the table), and the
timing views are written without driving cells, since ``write_timing_model`` adds a driver's delay
to its pin's arcs. The bank's input hold cells fell from 651 ``BUFx2`` to 168 ``BUFx2`` and 12
``HB4xp67`` (counted from every input pin through buffers, on the netlists of both builds).

Clock skew
----------

The bank's stock tree spread its sinks over 46 ps at SS, with the macros' own leaves and most gated
branches earliest and the input registers latest. Every leaf whose sinks arrive more than 10 ps
before the 90th percentile of all sinks, macros included, now gets one more stage. The first
version put a copy of the leaf's own driver after it (318 buffers in the bank). That bank's whole
sign-off run passed every check but IR, where VSS dropped 0.84% (limit 0.8%, 0.62% in the third
pass) at one of those copies on the south row, beside the leaf driver it copied::

    FAIL  ir           1 of 2 items passed, 1066 s
            fail drop/VSS: 0.84043 % (at most 0.8), 5.88 mV at clkbuf_leaf_delay_1363854 (123.822, 1.62)

The stage is now a ``BUFx2_ASAP7_75t_L`` ahead of the leaf driver's clock input, which drives one
pin. The flow's report at the final database reads (derate on both sides, no common path
credited)::

                 third pass   this pass
    SS  insertion    238.8      238.8 ps
    SS  skew          72.5       56.5 ps
    FF  skew          45.9       41.0 ps

The same step runs at the top, where the output FIFO's words had been earliest.

Top routing and slew
--------------------

The clock trunk ran north along the west margin at x = 2.5 um and turned east at the spine's
axis, in the band where the row pins stand on M6 at a 0.192 um pitch along the whole spine
(y 109 to 208 um). At three times the minimum width it broke the M6 spacing rule against three
of them. The trunk now runs east along the south margin and north up the channel between the two
middle bank columns, which is also the H-tree's centre, for the same length (311 + 156 um). Every
``repair_design`` of the flow aims 10% inside the slew and capacitance limits.

Kit update margin
-----------------

``make bank-kit-update`` and ``make top-kit-update`` now time the final database with the kit's
extraction rules and with a scaled copy that ``scripts/kit_update_rules.py`` writes under
``build/`` (capacitance x1.15 on M1 to M4 and x1.08 on M5 to M7, resistance unchanged). On the last
top the update took 52.3 ps of setup (-8.3 -> -60.7 ps, from the crossbar into the banks through
long-wire buffers). Setup repair at the tree and global-route stages now works on the updated wire
capacitance, and hold repair on the current one.

Routing check after finishing
-----------------------------

The first sign-off run of the rebuilt bank (the one with the low-power leaf stage) failed its
routing check on one marker that the router's own last iteration had not reported::

    FAIL  routing      5 of 6 items passed, 343 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net1466 and net3154 at 77.067 36.421 um

``flow/stages/drc_repair.tcl`` now runs after the bank's finish stage (``dedup_bank_ECO`` in the
Makefile). It runs the router's rule check on the whole die on two global-route grids of
different pitch, keeps the markers between signal nets found on both (a marker on a cell edge of
one grid can be an artefact of the cut; the 13.1 um grid gave 87 markers and the 21.3 um grid 22),
and routes those nets again. Round 0 found net1466 and net3154, which the router took through
four iterations (213 markers, then 192, 1 and 0, 17 minutes at 12 threads, since it visits the
whole die), and round 1 found none.

Bank result
-----------

``signoff run signoff/dedup_bank.toml -j 4 --record`` on the final database (flow of f115aea)::

    SIGNOFF PASS dedup_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================================  ==================  ==================
Figure                                       third pass          this pass
===========================================  ==================  ==================
setup, worst mode and corner                 +39.1 ps            +17.0 ps
hold, worst (SS / FF)                        +36.1 / +5.9 ps     +2.0 / +5.8 ps
input hold cells                             651                 166 BUFx2, 10 HB4xp67
static IR drop (worst rail)                  0.62%               0.50%
power, sustained workload                    22.08 mW            22.04 mW
placed cells                                 22,618              22,514
utilization                                  55.5%               55.5%
port skew (sign-off)                         17.9 ps             12.4 ps
flow report, SS insertion / skew             238.8 / 72.5 ps     238.0 / 54.6 ps
flow report, FF insertion / skew             152.6 / 45.9 ps     152.1 / 37.3 ps
coverage, mutants (all / control)            100%, 93.3 / 95.0%  100%, 93.3 / 95.0%
===========================================  ==================  ==================

Setup is lower by design: the bank's data inputs now take a 900 ps maximum from the top, the
measured figure, where they had 500 ps. The bank's hold at SS (+2.0 ps, on ``in_level_q[0]``)
is the input minimum of 25 ps against the input registers' gated branch. The flow's two-corner
report after the routing repair read -0.1 ps at SS, where a session with the slow corner alone
reads +2.0 ps, as the sign-off run does.

``make bank-kit-update`` on this database::

    parasitics           capacitance setup WNS  setup TNS  hold WNS   hold TNS
    final SPEF           current          16.1        0.0       3.4        0.0
    extracted            current          16.1        0.0       3.4        0.0
    extracted            updated          13.3        0.0       3.9        0.0
    banned instances: 1 of 22514 cells (0.00%)
      AOI221x1_ASAP7_75t_R         1

The update costs this bank 2.8 ps of setup and leaves +13.3 ps. On the first bank build of this
pass, whose setup repair had not yet seen the updated capacitance, the same measurement read
-23.5 ps (32.6 ps lost) on ``u_probe_engine/u_hazard_table/write_entry[14]_reg`` into the far
meta macro. Hold at FF is on the flow's two-corner session here (+3.4 ps); sign-off's FF session
reads +5.8 ps.

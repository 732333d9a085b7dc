Closure pass: budgets from the placed top, balanced leaves, delay cells for hold
=================================================================================

Runs, in order, with the flow of the commit each names:

- ``make bank-views bank-gds NUM_THREADS=10`` (a12d00b), ``signoff run signoff/dedup_bank.toml
  -j 6 --record`` (SIGNOFF FAIL on IR, below) and ``make bank-kit-update``;
- a development top on that bank's abstract after global route (``make top-grt
  BUILD=build/topdev BANK_VIEW_DIR=...``), read at global route, and a top built on that bank's
  final views through the timing ECO, read on the flow's reports only;
- the bank again from the floorplan (f115aea: low-power leaf stage, routing repair after
  finishing), a quick ``signoff run --only ir,slack,electrical,clocks,routing`` on it before the
  routing repair, then ``signoff run signoff/dedup_bank.toml -j 4 --record``;
- ``make top-gds top-picture NUM_THREADS=11`` on the bank's final views, ``signoff run
  signoff/dedup_top.toml -j 12 --record``;
- ``make check-flat-timing check-scan check-reset check-levels check-faults check-ir``,
  ``make bank-kit-update top-kit-update`` on the final databases.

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

Top result
----------

``make top-gds top-picture NUM_THREADS=11`` on the bank's final views (flow of f115aea), then
``signoff run signoff/dedup_top.toml -j 12 --record`` (47 minutes, DRC on 410 windows most of
it)::

    FAIL  electrical   11 of 13 items passed, 165 s
            fail slew/func/SS: 6 pins over; worst u_crossbar/_4061_/Y 0.3924 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 166 s
    PASS  routing      6 of 6 items passed, 983 s
    PASS  ir           2 of 2 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 2490 s
    SIGNOFF FAIL dedup_top (not signed off): 28 passed; failed: electrical; not applicable: frozen,
    antenna, rebuilt, faults, record

Figures of the run: setup +9.7 ps, hold +8.1 ps, IR 1.78% (VDD) and 1.75% (VSS), power
186.79 mW, port skew 17.7 ps, clock slew 48.1 ps, 0 DRC errors, LVS clean, coverage 100%,
mutants 96.7% / 100%, 28,162 placed cells. The three rows of the top's earlier misses were taken
off ``signoff/pending`` before the run, and the slew row was put back after it with the new
figures, so the next run reads it as open. The stages on the flow's own reports:

==========================================  ======================  ======================
Stage                                       top second pass         this pass
==========================================  ======================  ======================
hold cells put in at the tree stage         3,507 ``BUFx2``         930 (``HB4xp67``)
setup at SS after the tree stage            -102 ps                 -133.0 ps (TNS -914.2)
setup at SS after global route              n/a                     +20.6 ps
before the timing ECO (setup SS / hold FF)  -55.4 / -13.6 ps        +2.1 / -4.2 ps
after the timing ECO                        -8.3 / +5.8 ps          +10.3 / +8.1 ps
hold cells on the row inputs after the ECO  2,840                   867
placed cells                                30,485                  28,162
==========================================  ======================  ======================

The ECO moved 8 mux loads up their hold chains, put in 28 hold buffers where hold was short of the
margin, and its ``repair_design`` 3 cells; 105 nets were routed again to 0 router markers.

The trunk now runs up the middle channel, and the sign-off routing check passes (it had failed on
3 M6 spacing markers at the west edge). Slack passes in every mode and corner.

The electrical check fails on 6 pins over the 320 ps slew limit at SS::

    u_crossbar/_4061_/Y   AO21x2  bank_in_key[922]  201.6 um to u_bank7   392.4 ps
    u_crossbar/_5607_/Y   AO21x2  bank_in_key[418]  197.8 um to u_bank3   355.6 ps
    u_crossbar/_5657_/Y   AO21x2  bank_in_key[395]  177.6 um to u_bank3   346.1 ps
    u_crossbar/_3859_/Y   AO21x2  bank_in_key[970]  201.4 um to u_bank7   341.1 ps
    u_crossbar/_3931_/Y   AO21x2  bank_in_key[953]  200.1 um to u_bank7   338.4 ps
    u_crossbar/_4073_/Y   AO21x2  bank_in_key[919]  200.2 um to u_bank7   329.4 ps

Each is the crossbar's lane select driving an east bank's pin across about 200 um with no
repeater. ``repair_design`` judges slew on wire estimates, which read these nets under the limit
with its 10% margin, and the timing ECO's ``repair_design`` does not read the extracted
parasitics either. The last top had a repeater on these nets. The same nets are the last wire of
the worst flat setup path (below). Next step: a maximum wire length for the top's repair, so
that these nets are repeated whatever the estimate, and a repeater in the ECO on every slew miss
of the extracted wires. This stays open in ``signoff/pending``.

``make top-kit-update`` on this database::

    final SPEF           current          10.3        0.0       8.1        0.0
    extracted            updated          -2.8       -3.1       7.8        0.0
    banned instances: 4 of 28162 cells (0.01%)
      AOI221x1_ASAP7_75t_R         4

The update costs the top 13.1 ps of setup, where it cost the last top 52.3 ps, and leaves
-2.8 ps for the ECO to recover.

Project checks
--------------

On the final databases of this pass and the two sign-off runs' netlists and parasitics:

- ``make check-flat-timing``: FAIL. The top and its eight banks, each with its own parasitics,
  one mode and corner a session:

  ===============  ===============================  ==============  ===========  =========
  Mode, corner     Setup WNS (TNS)                  Hold WNS        Insertion    Skew
  ===============  ===============================  ==============  ===========  =========
  func SS          -23.0 ps (-180.6), was -53.7     +32.9 ps        521.9 ps     114.5 ps
  func FF          +252.3 ps                        +4.6 ps, was    402.7 ps     96.3 ps
                                                    +1.9
  shift SS         +1,814.9 ps                      +32.9 ps        521.9 ps     114.5 ps
  shift FF         +2,249.1 ps                      +4.6 ps         402.7 ps     96.3 ps
  ===============  ===============================  ==============  ===========  =========

  The worst setup path runs from ``u_crossbar/spine_payload[197]_reg`` through four repeaters of
  80 to 140 ps each (``BUFx2`` and ``BUFx3`` on long wires), the lane select ``_4061_`` and its
  unrepeated 274 ps net (the worst slew miss above) into ``u_bank7/in_key_q[26]_reg``. The bank's
  side of it is now its port buffer and one hold buffer (72 ps), where it had been four cells
  (335 ps). The skew at SS pairs ``u_bank3/in_valid_q_reg`` (latest) with the output FIFO's words
  at the top (earliest); it fell from 138.4 ps and passes at FF.
- ``make check-scan``: PASS, all ten chains. ``make check-reset``: PASS on the RTL and the
  netlists. ``make check-levels``: PASS (top channels 11.898 um).
- ``make check-ir``: PASS, VDD 0.42% + 1.78% = 2.20%, VSS 0.50% + 1.75% = 2.25% (limit 3%).
- ``make check-faults``: PASS, every planted fault caught, the two new ones of the
  kit-update rules generator included (rules cut before M5, and a damaged M3 table row).

Open after this pass
--------------------

- Top electrical: the 6 unrepeated lane-select nets (above). They are also the cause of the
  flat setup miss, and a repeater on each is the next step for both.
- Flat skew at SS, 114.5 ps: the top's leaves are balanced to the top's own 90th percentile,
  which still leaves the output FIFO's words earliest against the banks' latest input registers.
  Balancing the top's leaves to the banks' internal insertion is the next step.
- The kit-update ECO (``make bank-eco``, ``flow/stages/kit_eco.tcl``): written and tried on a
  copy of the first bank build of this pass up to detailed routing, where the router stopped
  with DRT-1231 on a net the ECO had not touched; not yet run through, and no ECO build is
  signed off.
- ``make signoff`` was not run as one command from an empty build folder. Its parts were run by
  hand on the databases that ``make`` built in this pass, in the same order and with the same
  arguments (``--record``), and the whole chain from an empty folder is left for the release run.

Integration notes
=================

``dedup_top`` is one Monadnock-DEDUP unit, a hard block of 633.420 x 316.710 um (the outline fixed
at RTL freeze) that contains eight hardened ``dedup_bank`` partitions and 32 SRAM macros. The chip
places four of them. Each takes rows from the column-scan unit on its west edge and delivers
survivors, spill rows and markers to the fabric on its east edge. Ports and behaviour are
specified in the Monadnock-DEDUP interface, and the design in the Monadnock-DEDUP plan. These
notes list what the block needs from the chip and what it hands over.

Clocks
------

==============  ========  =========================================  =====  ===========
Clock           Period    Pin                                        Layer  Domain
==============  ========  =========================================  =====  ===========
``clk_core``    1.111 ns  south edge, within 10 um of the SW corner  M5     rows, banks
``clk_fabric``  1.000 ns  east edge, beside the fabric port          M4/M6  fabric port
==============  ========  =========================================  =====  ===========

The chip's core clock spine must end at the southwest corner of the unit, at ``clk_core``. From
there the block builds its own trunk, east along the south margin and north up the channel between
the two middle bank columns, and an H-tree from the centre to the eight bank clock pins. The chip
delivers the clock to this one pin and nowhere else in the unit.

- The block's constraints put no source latency on either clock, and every port budget counts
  from the mean arrival of the block's clock at its port registers. The chip therefore balances
  the registers that face the unit against that arrival, not against the pin. The Liberty views
  carry it in their arcs from the clock pins.
- The insertion from ``clk_core`` to every sink must stay within 595 ps, with at most 100 ps of
  skew, both with the late derate.
- The constraints assume a BUFx8 driving each clock pin, and a 10 ns period for both clocks in
  scan shift.
- The clocks are asynchronous to each other. The block crosses between them only in its output
  FIFO, so the chip needs no relation between them.

Measured insertion and skew of ``clk_core``:

=================================================  ===============  ==============  ==========================
Build and figure                                   SS               FF              Run
=================================================  ===============  ==============  ==========================
top over its eight banks, HEAD, flat timing,       529.7 / 102.1    412.6 / 100.0   request-sync ECO run,
insertion to every sink / skew, late derate        (skew over the                   ``make check-flat-timing``
                                                   limit)
kit-update ECO top over the ECO banks, HEAD,       562.4 / 122.9                    request-sync ECO run,
flat timing on the ECO stage's own extraction,     (skew over the                   ``scripts/flat_timing.tcl``
not signed off                                     limit)
top over its eight banks, release 1.3, flat        529.0 / 107.8    403.5 / 90.5    release 1.3 run,
timing, insertion to every sink / skew, late       (skew over the                   ``make check-flat-timing``
derate                                             limit)
kit-update ECO top over the ECO banks, release     544.6 / 112.2    418.7 / 97.0    release 1.3 run,
1.3, flat timing, as above                         (skew over the                   ``make
                                                   limit)                           check-eco-flat-timing``
top over its eight banks, release 1.2, flat        547.0 / 124.4    408.8 / 95.7    release 1.2 run,
timing, insertion to every sink / skew, late       (skew over the                   ``make check-flat-timing``
derate                                             limit)
kit-update ECO top over the ECO banks, release     562.4 / 121.3    418.7 / 87.3    release 1.2 run,
1.2, flat timing, as above                         (skew over the                   ``make
                                                   limit)                           check-eco-flat-timing``
top over its eight banks, release 1.0              547.0 / 124.4    408.8 / 95.7    release 1.0 run
kit-update ECO top, release 1.1                    562.4 / 121.3    418.7 / 87.3    release 1.1 run
top over its eight banks, 3516edf, flat timing     547.0 / 124.4    408.8 / 95.7    release run of 3516edf
top over its eight banks, f115aea, flat timing     521.9 / 114.5    402.7 / 96.3    closure pass
bank alone, f115aea, flow report, insertion /      238.0 / 54.6     152.1 / 37.3    closure pass
skew, derate on both sides
bank after the kit-update ECO, sign-off run,       214.6 / 25.6                     kit-update ECO of the bank
mean insertion / skew (210.1 / 24.4 before)
=================================================  ===============  ==============  ==========================

The records are ``runs/request_sync_eco_run.rst``, ``runs/release_1.3.rst``, ``runs/release_1.2.rst``, ``runs/release_1.0.rst``, ``runs/release_1.1.rst``, ``runs/release_run_3516edf.rst``,
``runs/closure_pass.rst`` and ``runs/kit_eco_bank.rst``. The top's sign-off run in the closure
pass also gave a port skew of 17.7 ps and a clock slew of 48.1 ps. The ECO builds' flat figures
come from ``make check-eco-flat-timing`` on their sign-off outputs in the release 1.2 run (and
the same in the release 1.1 run, whose build it made again byte for byte); the release 1.0 ECO
build read the same insertion and skew.
The fabric clock drives only a local tree at the east edge. The
flat timing script measures ``clk_core`` alone, and no run record gives the fabric clock's
insertion.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted asynchronously. Each pin
enters a reset synchronizer in its own domain and one in the other, and is released synchronously.

- The clock must run while its reset is asserted, because every functional flop resets
  synchronously.
- At power-up both pins must be asserted together. A reset of both domains together is an
  ordinary reset and writes no marker.
- After ``rst_core_n`` is released, ``row0_ready`` and ``row1_ready`` stay 0 for the 256-cycle
  clearing sweep of the banks (284 ns) and the synchronizer's two cycles. After a core reset
  alone the lanes open only once the block's aborted end-of-pass marker has been taken on the
  fabric port, so the chip must keep taking words from the port during that time.
- A fabric reset alone flags the next end-of-pass marker as aborted, and writes again a marker
  that it may have deleted. The interface specification gives the rules.
- After a reset of either domain the output FIFO reads and writes again only after a handshake
  between its two sides: 4 ``clk_core`` cycles, then two round trips through five ``clk_fabric``
  flops and two ``clk_core`` flops. Both clocks must run for the port to deliver again.
- In test mode the synchronizers are bypassed, so the reset pins act directly. A pulse that holds
  no rising edge of ``clk_core`` is then allowed only as the interface specification's Resets
  section states.

Power
-----

Supply comes from the chip's bump array over the unit, on M9. The plan assumes 16 um bumps with
each rail on a 50 um pitch, about 72 bumps per rail over the unit.

- The top's supply pins are its M9 straps (1.6 um wide), which run under the bumps. Sign-off takes
  the bumps as power sources on M9.
- M8 and M9 belong to the power mesh over the whole unit. Chip signals must not cross the unit on
  them, and the block routes signals only up to M7.
- Each bank's supply pins are its M6 straps. The top joins them to its M8 mesh through short M7
  landings over the bank.
- The static IR limit of 3% per rail is counted from the bumps and shared between the levels,
  since their drops add: 2.2% in the top and 0.8% in each bank. Drop ahead of the bumps, in the
  package and the chip's bump array, is the chip's own budget.

==========================================  ======  ======  ======  ====================================
Static IR drop                              Bank    Top     Sum     Run
==========================================  ======  ======  ======  ====================================
limit                                       0.8%    2.2%    3.0%
VDD, f115aea                                0.42%   1.78%   2.20%   closure pass, ``make check-ir``
VSS, f115aea                                0.50%   1.75%   2.25%   closure pass, ``make check-ir``
worst rail, bank after the kit-update ECO   0.50%                   kit-update ECO of the bank
==========================================  ======  ======  ======  ====================================

The macros are planned at 3 mW per 256x128 and 1.5 mW per 256x34, 72 mW in the unit. On the
sustained workload the top's sign-off run in the closure pass gave 186.79 mW for the whole unit,
and the bank's 22.04 mW (22.10 mW after the ECO). These power figures are estimates, because the
macros have a typical view only.

Pins and port timing
--------------------

================================================  =====================  ======
Pins                                              Edge                   Layers
================================================  =====================  ======
``row0_*``, ``row1_*``                            west, spine's span     M4, M6
``rst_core_n``, ``scan_en``, ``test_mode``        west, spine's span     M4, M6
``scan_in[9:0]``, ``scan_out[9:0]``               west, spine's span     M4, M6
``fab_valid``, ``fab_data``, ``fab_ready``        east, spine's span     M4, M6
``clk_fabric``, ``rst_fabric_n``                  east, spine's span     M4, M6
``clk_core``                                      south, at SW corner    M5
================================================  =====================  ======

The spine's span is the middle of the west and east edges, about 100 um between the two rows of
banks. The top's pin order file in its view set gives every pin's edge, layer and position. The
chip's own logic for each port must stay inside the budget below. Budgets count from the mean
arrival of the block's clock at its port registers. Hold is checked with a minimum delay of 0.

===============================================================  ======  ======
Ports                                                            Clock   Budget
===============================================================  ======  ======
``row*_valid``, ``row*_cfg``, ``row*_key``, ``row*_ptr`` in      core    450 ps
``row*_ready`` out                                               core    450 ps
``fab_valid``, ``fab_data`` out                                  fabric  500 ps
``fab_ready`` in                                                 fabric  500 ps
===============================================================  ======  ======

Each input is assumed to be driven by a BUFx2 and each output to see 5 fF. ``row*_ready`` and
``fab_valid`` come from flops, and neither depends combinationally on the valid or ready that
faces it.

Modes and scan
--------------

========  ============  ==============  ===========  =============
Mode      ``clk_core``  ``clk_fabric``  ``scan_en``  ``test_mode``
========  ============  ==============  ===========  =============
func      1.111 ns      1.000 ns        0            0
shift     10 ns         10 ns           1            1
========  ============  ==============  ===========  =============

The unit has ten scan chains, each in one clock domain, so the chip can stitch them without a
lockup latch inside the unit. Each chain ends in an AND gate with ``scan_en``, so every
``scan_out`` is 0 in functional mode.

=======  ===========================================  ==============  ======
Chain    Flops                                        Clock           Length
=======  ===========================================  ==============  ======
0 to 7   bank 0 to bank 7                             ``clk_core``    5,189
8        the top's core domain                        ``clk_core``    6,280
9        the fabric domain                            ``clk_fabric``  192
=======  ===========================================  ==============  ======

The lengths are those of the f115aea netlists, on which ``make check-scan`` shifted all ten
chains in the closure pass. At 100 MHz the longest chain loads in 62.8 us.

- In shift the tester's budget is 2 ns on every port, input and output.
- In functional mode the scan ports are timed with 100 ps each way, not the row lanes' 450 ps.
  The chip must therefore hold ``scan_in`` from registers beside the pins and sample ``scan_out``
  in registers beside them.

Hand-off views
--------------

``make views`` writes four view sets under ``build/views/``, one folder for each level and build.
The names of the files are the same in every set (``BLOCK`` is ``dedup_bank`` or ``dedup_top``),
so that the top's flow can read either bank set through ``BANK_VIEW_DIR``.

===========================  ===================================================================
View set                     Build
===========================  ===================================================================
``dedup_bank``               the frozen bank, ``build/dedup_bank``, SIGNOFF PASS with and
                             without ``--release`` in the release 1.3 run (ae1a23f)
``dedup_top``                the frozen top, ``build/dedup_top``, built on the ``dedup_bank``
                             set, SIGNOFF PASS with and without ``--release`` in the release 1.3
                             run
``dedup_bank_eco``           the bank after the kit-update ECO, ``build/dedup_bank_eco``
                             (``make bank-eco`` on the frozen bank), SIGNOFF PASS with the
                             updated extraction rules, with and without ``--release``, in the
                             release 1.3 run
``dedup_top_eco``            the top after the kit-update ECO, ``build/dedup_top_eco``, read
                             with the ``dedup_bank_eco`` set; SIGNOFF PASS with and without
                             ``--release`` in the release 1.3 run; flat setup and hold met,
                             skew open as on the frozen top
===========================  ===================================================================

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 54

   * - File
     - Levels
     - Builds
     - How written
   * - ``BLOCK.gds``
     - both
     - both
     - copy of the build's GDS, streamed by KLayout from the final DEF with the kit's cell
       layouts. The top's holds the banks' layout, the macros being black boxes.
   * - ``BLOCK.lef``
     - both
     - both
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS session of the timing views: pins,
       whole-layer obstructions and the supply pins (M6 in the bank, M9 in the top)
   * - ``BLOCK_SS.lib``, ``BLOCK_TT.lib``, ``BLOCK_FF.lib``
     - both
     - both
     - ``write_timing_model``, one OpenROAD session a corner, from the functional constraints
       without ``set_driving_cell``, the clock propagated through the built tree, ``scan_en``
       left free and the block's own derates removed
   * - ``BLOCK.v``
     - both
     - both
     - ``write_verilog`` of the final database
   * - ``BLOCK_SS.spef``, ``BLOCK_TT.spef``, ``BLOCK_FF.spef``
     - both
     - both
     - the build's own extraction, copied under each corner's name. The frozen builds are
       extracted with the kit's rules, the ECO builds with the kit update's scaled copy
       (``build/kit_update/rcx_patterns.rules``). Each has one file of rules, so the three files
       of a set are one extraction.
   * - ``BLOCK_func.sdc``, ``BLOCK_shift.sdc``
     - both
     - both
     - ``write_sdc``, one session a mode, from the mode's file in ``constraints/`` on the final
       database with its SPEF at SS and FF
   * - ``BLOCK_pin_order.rpt``
     - both
     - both
     - ``write_pin_order`` on the final database (see below)
   * - ``BLOCK.sdc``, ``BLOCK.spef``
     - both
     - frozen
     - the build's own functional SDC and SPEF, copied by the frozen views stage. They hold the
       same constraints as ``BLOCK_func.sdc`` (with another reference register) and the same
       parasitics as each corner's SPEF.

The frozen sets' LEF, Liberty, netlist and pin order are written by ``flow/stages/views.tcl``,
those of the ECO sets by ``flow/stages/views_eco.tcl``, which does the same on an ECO build, and
the SDC of every set by ``flow/stages/views_modes.tcl``. The rules are in ``flow/views.mk``.

- The Liberty views leave out the clock pin's driver, since the timing model would otherwise add
  its delay to every arc. The bank's constraints leave the drivers out by themselves when
  ``timing_views`` is set. The top's set them in every session, so the top's timing views read its
  functional constraints through ``flow/view_constraints/dedup_top_func.sdc``, which disables
  ``set_driving_cell`` while they are read.
- The Liberty views carry the block's own derates. ``write_timing_model`` ignores
  ``set_timing_derate``, so the views are written from copies of the kit's Liberty files whose
  cell delay tables are scaled by the derates of ``constraints/dedup_bank_common.sdc``
  (``scripts/derate_liberty.py``, ``make derated-libs``). The early copies time min analysis and
  the late copies max analysis, so a setup arc takes the late data and early clock inside the
  block and a hold arc the reverse. Wire delays inside the block are not derated, which leaves
  out about 2 ps of the bank's clock insertion at SS and 1 to 2 ps of each setup and hold arc.
- The clock-to-output arcs (and scan_en to scan_out) come from the block's late analysis. From
  60d7fb6 they are written in a session of their own from the kit's Liberty without derates
  (``flow/stages/plain_model.tcl``, taken into the view by ``take_plain_delay_arcs`` in
  ``flow/timing_model.tcl``), so the top's 5% late derate, which sign-off requires of every cell,
  derates them once, as flat timing derates the bank's cells. For early analysis the top's
  constraints scale the bank instances' cell delays by 0.90: the 5% early derate times the bank's
  own ratio of early to late arrival at its outputs (lower pin capacitances and shorter paths in
  early analysis), which was 0.952 to 0.965 at FF and 0.910 to 0.953 at SS on the routed bank of
  the fourth attempt. The view stage stops at FF if the bank's lowest ratio times 0.95 is under
  the top's scaling (``reports/views_FF_early_scaling.rpt``), since the top would then read the
  bank's outputs later than flat timing does and miss hold. At SS the scaling is up to about 16 ps
  kinder than flat timing on hold, where the bank-to-merge lines have over 30 ps of flat hold. A
  chip that instantiates the top's views takes them as they are: the top's views carry the same
  split (check arcs derated, delay arcs plain), so the chip's constraints should derate them as
  the top derates the banks. Up to e3bea46 the arcs were written from the derated copies and the
  top's early scaling was 0.95 / 1.05, which derated them twice late (about 24 ps at SS) and left
  the lower pin capacitances out of early analysis (flat hold at FF -2.7 ps in the fourth attempt,
  read as met by the top's own timing). The arcs through the macros rest on the kit's
  typical-only SRAM model and are estimates.
- The SDC views have every budget resolved to a number, measured from the clock pin of the
  register nearest the mean clock arrival on the extracted routes, so they need no script of the
  project. Two runs can write the macros' derate lines in a different order.
- The bank's views serve the top's own flow, and the top's views serve the chip. Both are handed
  over with the sign-off results of each level and build.

What has been run: the release 1.3 run (``runs/release_1.3.rst``) wrote the two bank sets and
the ``dedup_top_eco`` set with ``make views`` as part of one ``make signoff`` at ae1a23f from an
empty build folder. The frozen top's Liberty views stopped there, since ``write_timing_model``
gave the two setup arcs of ``rst_core_n`` in one order in the derated model and in the other in
the plain one; the view writer now puts a pin's timing groups in an order of its own
(``flow/timing_model.tcl``, after ae1a23f), and the three frozen top views were written again by
hand on that build with it. The bank's views carry clock-to-output arcs from a session without
derates, which the top derates by its 5% once and scales by 0.90 early; on this run they agree
with flat timing within 4.2 ps (setup at SS) and 1.4 ps (hold at FF) on the frozen build and
3.8 ps and 1.2 ps on the kit-update ECO build, on the 20 worst crossbar lines into the banks and
bank lines into the merge (``make check-view-agreement``, ``make check-eco-view-agreement``). Before
it, the release 1.2 run (``runs/release_1.2.rst``) wrote all four sets with ``make
views`` as part of one ``make signoff`` at 715abf1 from an empty build folder. They equal the sets
of releases 1.0 and 1.1 in content: SPEF files differ in their date line, GDS files in the date
fields of their library and structure records, the bank's mode SDCs in the order of two derate
lines, and the tops' FF Liberty views (and the top ECO's SS view) in the order of the two setup
arcs of ``rst_core_n``, one to each clock. Before it, the release 1.0 run
(``runs/release_1.0.rst``) wrote all four sets with ``make views``: the two bank sets by the make
itself, the two top sets by ``make views`` in the same clone once the tops' builds were done. The
bank ECO's set was written twice in that run, and came out byte-identical. The release 1.1 run
wrote the ``dedup_top_eco`` set again with ``make top-eco-views`` from its new build
(``runs/release_1.1.rst``); the bank ECO's set was written again and came out byte-identical but
for the date line of its SPEF files.

Bank pin order
--------------

The bank pin order is generated by the floorplan step of the bank flow, never written by hand.
Each bank view set holds it as ``dedup_bank_pin_order.rpt``, one line a pin with its edge, its
order along the edge (from 0, west to east on the north edge), name, direction, layer and the
position of its centre in um. The bank's die has its origin at its southwest corner, so on the
north edge the x column is the pin's offset from the west end.

All 384 signal pins are on the north edge, 200 on M3 and 184 on M5, between x = 40.329 and
x = 98.793 um. ``clk_core`` is number 209 at x = 72.156 um, the middle of the edge. The ECO moves no
pin, and the pin order file of the ``dedup_bank_eco`` set is identical to that of the
``dedup_bank`` set.

Known weaknesses
----------------

The pending list of sign-off (``signoff/pending``) holds every open miss with its figure. Those
that concern integration are:

- A bank's Liberty view gives the top setup arcs without the bank's derates, which read about
  52 ps more optimistic than flat timing on the crossbar's lines into ``u_bank3`` and ``u_bank7``
  after the kit update. The release 1.0 ``dedup_top_eco`` set missed flat setup at SS by 40.3 ps
  there; release 1.1's and 1.2's (the same build) meet it (+9.4 ps) by the ECO stage's flat
  rounds. Use the release 1.3 ``dedup_top_eco`` set (flat setup +11.0 ps), and judge any change to the top on flat timing, not on the top's own
  timing alone.
- The flat skew of ``clk_core`` at SS is over its 100 ps limit. HEAD's frozen top reads 102.1 ps
  (100.0 ps at FF), between the ingress's, merge's and crossbar's latest registers (about 528 to
  530 ps) and a bank's input registers (earliest). HEAD's kit-update ECO build reads 122.9 ps at SS
  on its stage's own extraction: the ECO's route takes up the spine's H-tree wires, and the merge's
  registers end about 15 ps later than the rest (``runs/request_sync_eco_run.rst``); that build is
  not signed off (its clock slew at TT is 60.2 ps on one register). Release 1.3 read 107.8 ps
  (112.2 ps on the ECO build; 90.5 and 97.0 ps at FF), of which the arrivals themselves spread
  48.1 ps, the 5% derate adds about 33 ps, and the Liberty's input capacitance ranges, whose lower
  values load the early analysis, about 26 ps (``runs/release_1.3.rst``).
- Flat timing counts the row budget from the register nearest the mean clock arrival, which on
  these paths is 31.8 ps later than the top's own reference. The timing ECO holds the row inputs
  to that offset: flat setup at SS is +26.2 ps, hold +35.3 ps at SS and +7.0 ps at FF (release 1.3
  run). A chip that counts the budget from the top's own reference sees 32 ps more.
- The bank's own hold at SS is +12.7 ps against its derived input budget in release 1.3 (+2.0 ps
  in release 1.2). Flat timing with the top's real launch read +32.9 ps in release 1.2.

# Monadnock-DEDUP

Monadnock-DEDUP is the hash deduplication unit for UNION DISTINCT in an analytics accelerator.
It takes rows (a 128-bit normalized key and a 32-bit tuple pointer) from the column-scan unit on
two lanes, and lets every distinct key of a pass leave on the fabric port once, as a survivor when
the pass drains or as a spill row for the next recursion level. It is built on ASAP7 with a
900 MHz core clock and a 1.0 GHz fabric clock, as one top (`dedup_top`) over eight copies of a
hardened bank partition (`dedup_bank`), each bank holding 512 slots in four SRAM macros.

![Routed bank: four macros, the north pin edge and the clock tree](runs/dedup_bank_final.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review of the plan in
`doc/design_review.rst`, and integration notes in `doc/integration.rst`.

## Status

**Release 1.2 is commit 715abf1.** Its run is one `make -j2 signoff NUM_THREADS=10` on a clean
clone of 715abf1 from an empty build folder, at that commit from start to end (3 h 16 min), then
`signoff run --release` on each configuration at the same commit (`runs/release_1.2.rst`). Every
database it built is byte-identical to the one of release 1.0 (bank, bank ECO, top) or release 1.1
(top ECO), and the views equal theirs in content, so the figures below are those of releases 1.0
and 1.1, now from one run at one commit. "Release run" below is this run. The flow at HEAD is
that of the fifth skew attempt below, changed since its clean run, and has not yet made a
signed-off top: build the released design from 715abf1.

| Build | Verdict | Run |
|---|---|---|
| bank (`dedup_bank`) | **signed off**: SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed | release 1.2 run, 715abf1 |
| bank after the kit-update ECO (`dedup_bank_eco`) | **signed off**: SIGNOFF PASS, 29 passed; `--release` SIGNOFF PASS, 30 passed | release 1.2 run, 715abf1 |
| top (`dedup_top`) | **signed off**: SIGNOFF PASS, 29 passed; `--release` SIGNOFF PASS, 30 passed | release 1.2 run, 715abf1 |
| top after the kit-update ECO (`dedup_top_eco`) | **signed off**: SIGNOFF PASS, 30 passed; `--release` SIGNOFF PASS, 31 passed; flat timing meets setup and hold, and fails on the skew item alone as on the frozen build | release 1.2 run, 715abf1 |

- The own checks in the make passed, except the two flat-timing checks (`make check-flat-timing`
  and `make check-eco-flat-timing`), which meet setup and hold in both modes and corners and fail
  on their skew item alone: the flat skew of `clk_core` at SS is 124.4 ps on the frozen build and
  121.3 ps after the kit-update ECO, against 100 ps (95.7 ps and 87.3 ps at FF). So the make ends
  with its failure line, and this item stays open in `signoff/pending` (rows `clock_skew` and
  `flat_timing`) with its three attempts and its cause.
- The kit update took the bank from 1 banned instance to 0 (17 cells changed, 0.075%) and the top
  from 4 to 0 (44 added, 4 removed, 342 resized, 0 moved: 1.31%), with no cell of either
  signed-off database moved.
- Open: the flat clock skew at SS, above. No other row of either level is in `signoff/pending`;
  the known weaknesses are listed below the targets.
- A fourth attempt at the skew is built but not released (`runs/skew_fourth_attempt.rst`): the
  bank's tree built by script and balanced by leaf drive steps, the top's leaves aimed at the
  banks' window, and the bank's timing views written with its own derates and with slew tables
  (`runs/clock_tree_rebuild.rst`, `runs/bank_view_agreement.rst`). Its bank comes from a
  clean-folder `make signoff` of 50df869 (SIGNOFF PASS 28, bank ECO 29) and its top from e3bea46
  in the same build folder, after the 50df869 top stopped at global route (GRT-0228). The top's
  sign-off failed `sdc` alone (a late derate of 1.0 on the bank instances; HEAD keeps 5%, not yet
  run). Flat skew at SS 116.1 ps on the flow's extraction (97.5 ps at the tree stage), so the item
  stays open, and flat hold at FF reads -2.7 ps on six bank-to-merge lines.
- A fifth attempt ran as a clean `make -j2 signoff NUM_THREADS=8` of 96c4823
  (`runs/skew_fifth_attempt.rst`): the clock leaves of both levels trimmed by Vt on the routed
  extraction (`flow/stages/leaf_trim.tcl`), and bank views whose clock-to-output arcs come from
  the kit's Liberty without derates, so that the top's 5% derates them once, with the top's early
  scaling of the bank instances at 0.90 checked against the bank's own early-to-late output ratio
  (`runs/leaf_trim_trial.rst`). Bank and bank ECO: SIGNOFF PASS 28 and 29 (bank `--release` PASS
  29), setup +17.0 / +23.1 ps, hold +6.6 / +7.6 ps. The views agree with flat timing on the
  frozen build within 4.3 ps (setup at SS) and 1.4 ps (hold at FF). The top failed sign-off on
  hold at FF (-5.8 ps on two endpoints, moved under 0 by the timing ECO's full route) and on one
  row input without a port buffer (a load that the ECO moved onto the port's net); its kit-update
  ECO stopped on DRT-1231 in its hold pass; flat skew at SS read 117.3 ps, since the trim ran
  before the timing ECO's route. HEAD trims after the ECO, keeps the ECO's moved loads off port
  nets, and stops the ECO on hold under 0 after its route; mending such endpoints by buffers and
  another full route did not settle (a scratch trial in the record), so a mend without a full
  route, and a DRT-1231 retry in the kit-update ECO's hold pass, are open. Release 1.3 needs one
  clean `make signoff` of HEAD's flow that passes.

Earlier releases: **release 1.1 is commit a7ffa59** (the top ECO's stage gained flat rounds that met its flat setup, `runs/release_1.1.rst`),
and **release 1.0 is commit 45ffbe9** (`runs/release_1.0.rst`; its make moved between commits while
it ran, and its first runs of the tops failed `levels` until 45ffbe9 ordered each top's run after
its bank's). The release 1.2 run made their bank, bank ECO and top builds and release 1.1's top
ECO build again byte for byte; release 1.0's top ECO build, without the flat rounds, is replaced.

The RTL is frozen at commit 8139e50 (the bank's modules unchanged since 8e986b1), with one change
after the freeze, 3669f43, which lets Icarus build the RTL view of the reset simulation
(`doc/plan.rst`, RTL freeze). The outlines fixed at the freeze are in the lock as goals: the bank
die is 144.342 x 96.930 um (13,991 um2, core 142.182 x 94.770 um), sized for 54% utilization at
1.5:1, and the top die is 633.420 x 316.710 um (200,610 um2) at 2:1.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, distinct keys, before the first freeze | at least 1.8 rows per cycle | 1.8906 | bench `+test=workload` in the sign-off runs, release 1.2 run (715abf1) |
| Bank cells (final, without taps, fill) | plan 21,000, locked ceiling 42,000 | 22,514 (synthesis 20,058) | bank sign-off run, release 1.2 run (715abf1) |
| Top cells | plan 21,000, locked ceiling 42,000 | 29,670 after the timing ECO (synthesis 20,904; 29,815 at 8027b69); 29,710 after the kit-update ECO | top sign-off runs, release 1.2 run (715abf1) |
| Die area, bank / top | at most 13,992 / 200,611 um2 (outline at freeze) | 13,991 / 200,610 um2 | sign-off runs, release 1.2 run (715abf1) |
| Bank setup / hold, extracted, every mode and corner | no negative slack | +17.0 ps (SS) / +2.0 ps (SS), +5.8 ps (FF); after the kit-update ECO +14.3 ps / +2.7 ps (SS), +6.4 ps (FF) | bank sign-off runs, release 1.2 run (715abf1) |
| Top setup / hold, extracted, every mode and corner | no negative slack | +27.2 ps (SS) / +6.9 ps (FF), +34.7 ps (SS); after the kit-update ECO +14.6 ps (SS) / +8.1 ps (FF), +35.2 ps (SS) | top sign-off runs, release 1.2 run (715abf1) |
| Slew, capacitance, fanout | Liberty and SDC limits (320 ps on every pin of the top, bank pins included) | pass at both levels and in both builds | sign-off runs, release 1.2 run (715abf1) |
| Bank routing, DRC, LVS | clean | 0 router markers, 0 DRC errors, LVS clean, both builds | bank sign-off runs, release 1.2 run (715abf1) |
| Top routing, DRC, LVS | clean | 0 router markers, 0 DRC errors, LVS clean, both builds | top sign-off runs, release 1.2 run (715abf1) |
| Static IR, bank / top / sum | 0.8% / 2.2% / 3% | worst rail bank 0.50%, top 1.78% (both builds); sum VDD 2.20%, VSS 2.25% (ECO build 2.20%, 2.26%) | sign-off runs, `make check-ir` and `make check-eco-ir`, release 1.2 run (715abf1) |
| Power on the sustained workload |  | bank 22.04 mW (19.31 mW in the macros); top 186.93 mW with the eight banks; after the kit-update ECO 22.10 mW and 187.83 mW | sign-off runs, release 1.2 run (715abf1) |
| Bank insertion / skew (bank alone, SS, derate on both sides, no common path credited) | plan shares 220 ps / 45 ps (200 ps nominal and 25 ps of spread in the re-planned budget) | 238.0 ps / 54.6 ps (37.3 ps at FF); fourth attempt 229.4 ps / 62.6 ps (49.2 ps at FF) | flow report of the final bank, f115aea; fourth attempt, 50df869 |
| Insertion to every sink / skew, flat, late derate | 595 ps / 100 ps | SS 547.0 ps / 124.4 ps (skew open); FF 408.8 ps / 95.7 ps; after the kit-update ECO SS 562.4 ps / 121.3 ps (skew open), FF 418.7 ps / 87.3 ps; fourth attempt, frozen build, SS 532.3 ps / 116.1 ps on the flow's extraction | `make check-flat-timing` and `make check-eco-flat-timing`, release 1.2 run (715abf1); fourth attempt: `scripts/skew_decomposition.sh` on the flow's extraction, bank 50df869, top e3bea46 |
| Flat timing across the hierarchy, func and shift, SS and FF | no negative slack | setup func SS +14.2 ps (was -4.6 ps at 4ef85da), func FF +239.5 ps, shift SS +1894.9 ps, shift FF +2285.8 ps; hold +33.0 ps SS, +4.5 ps FF in both modes; after the kit-update ECO setup func SS +9.4 ps (-40.3 ps in release 1.0), func FF +231.8 ps, shift SS +1820.2 ps, shift FF +2232.3 ps, hold +33.9 ps SS, +2.2 ps FF; both builds' checks fail on their skew item alone; fourth attempt, frozen build: func SS setup +8.8 ps, hold +35.4 ps, func FF setup +222.0 ps, hold -2.7 ps on six bank-to-merge lines (open, `signoff/pending`) | `make check-flat-timing` and `make check-eco-flat-timing`, release 1.2 run (715abf1); fourth attempt: `scripts/flat_timing.tcl` on the flow's extraction (bank 50df869, top e3bea46) |
| Kit update, setup with the raised capacitance (extracted) | margin for the ECO | bank +13.3 ps before its ECO, +14.3 ps after it; top -17.3 ps before its ECO, +14.6 ps after it (one Vt round, one flat round, 7 hold buffers, 0 router markers) | ECO stage reports and sign-off runs of the ECO builds, release 1.2 run (715abf1) |
| Hold cells on the top's row inputs |  | 812 (901 at 4ef85da, 2,840 before the timing ECO existed) | timing ECO report, release runs of 3516edf and 1.0 (same stage) |
| Bank utilization at placement | 54% | 53.20% | `make check-levels`, release 1.2 run (715abf1) |
| SLVT share | at most 25% per level | bank 4.38%, top 4.04% (clock trees); after the kit-update ECO 4.38% and 4.04% | `make check-levels` and `make check-eco-levels`, release 1.2 run (715abf1) |
| Top channels | at most 12 um | 11.898 um, all six | `make check-levels`, release 1.2 run (715abf1) |
| Scan shift through every chain, final netlists | every chain shifts | all ten chains (8 x 5,189, 6,280 and 192 flops), both builds | `make check-scan` and `make check-eco-scan`, release 1.2 run (715abf1) |
| No control output unknown after reset (four-state, Icarus) | none | none, RTL and netlist views, both builds | `make check-reset` and `make check-eco-reset`, release 1.2 run (715abf1) |
| Coverage, lines and branches | 90% | 100% at both levels; without the two extra bench runs (`--release`) bank 100%, top 99.7% lines and 99.6% branches | sign-off runs, release 1.2 run (715abf1) |
| Mutants caught, all / control | 85% / 70% | bank 93.3% / 95.0%; top 96.7% / 100%, with and without `--release` | sign-off runs, release 1.2 run (715abf1) |
| Banned cells of the kit update | 0 after the ECO | bank 1 before its ECO, 0 after; top 4 (AOI221x1) before, 0 after | ECO stage reports and `make check-eco-levels`, release 1.2 run (715abf1) |

Known weaknesses, also in `signoff/pending` where a check covers them: the surviving mutants that
no test reaches through the ports (bank numbers 1, 8 and 106: a drain re-read of emptied slots, an
inverted payload gate clock that nothing reads in the loading cycle, an idle scan-slot bit that
reaches only disabled macro address pins; their reasons are in the closing notes of the function
checks); a `rst_fabric_n` pulse in test mode that holds no core clock edge while the output FIFO
holds words repeats those words, which the specification rules out; the flat skew at SS is over its
limit, with the top's registers spread over 506 to 545 ps against the banks' 483 to 529 ps, and of
the 124.4 ps the arrivals themselves spread 55.9 ps, the 5% derate adds about 35 ps and the
Liberty's input capacitance ranges, whose lower values load the early analysis, about 33 ps (`make
skew-decomposition`, `runs/clock_skew_decomposition.rst`); the fourth attempt's tree read 97.5 ps
at the tree stage and 116.1 ps routed, since the bank's spread doubled from its placement estimate
to its extraction; on flat timing the row budget counts
from a different register than in the top's own run (31.8 ps later on the row-input paths), so the
timing ECO holds the row inputs to that offset; the timing ECO routes the whole top again, since an
incremental route on this top stops on the merge registers' scan pins (DRT-1231); the bank's own
hold at SS is +2.0 ps against its derived input budget (flat timing, with the top's real launch,
reads +33.0 ps at SS); in the top's kit-update ECO a resized cell whose new size does not fit in
place takes its old size one Vt faster instead (two cells in the release 1.0 run), so repair's
sizing is not always kept; the top ECO's first detailed route stops on a scan-enable pin without
access point (DRT-1231) on a net that the ECO did not touch, and the stage's second session routes
it from the start (12 minutes lost each time); the top's own timing reads a bank through Liberty
views whose setup arcs carry no derate, about 52 ps more optimistic than flat timing on the
crossbar lines into the banks after the kit update, so the top ECO is repaired against flat timing
in its flat rounds, while the frozen top's flow is not (its flat setup is met, +14.2 ps); from
50df869 the views carry the bank's derates (`write_timing_model` itself drops
`set_timing_derate`), and from 1762c33 slew tables, which took the gap on 40 interface paths from
28.3 to 2.4 ps on tree-stage data and to 4.0 ps on the routed top of e3bea46 (`make
check-view-agreement`, `runs/bank_view_agreement.rst`); that top had a late derate of 1.0 on the
banks, which sign-off refuses; from 60d7fb6 the clock-to-output arcs come from a session without
derates, the top derates them by its 5% once and scales them by 0.90 early, and on the frozen
build of the fifth attempt (96c4823) the check reads 4.3 ps for setup at SS and 1.4 ps for hold at
FF (`runs/skew_fifth_attempt.rst`).

## Tools

The project needs the installed `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. The flow uses Yosys (with `read_slang`), OpenROAD and OpenSTA,
the benches use Verilator and Icarus Verilog, the pictures KLayout or OpenROAD, and the protocol
models rumur (Debian package `rumur`, for `make model` only). The ASAP7 platform is read where it
lies in `$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

## Test command

    scripts/ci.sh

It runs, two groups side by side: `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the macro model test, the bank flow through global placement (`make ci-flow`) with
`signoff run --early` on its database and the floorplan check (and that check failing on a
damaged copy), and the top's synthesis with `signoff run --early` on its netlist. It ends with a
line `ci: N passed, N failed`. CI calls it through `.ci/run`. On a clean clone of 6d39866 (the
flow of this head; the commits after it change records and docs) with an empty HOME, with
`CI_THREADS=3` and `CI_SIGNOFF_THREADS=4` on a machine busy with other runs, `.ci/run` gave `ci: 9
passed, 0 failed` in 14 minutes 5 seconds (8 minutes 26 seconds at 883a1f2 on an otherwise idle
machine with the default threads).

## Building

| Command | What it does |
|---|---|
| `make bank-place`, `make top-place` | synthesis, floorplan, scan, placement of a level |
| `make bank-cts`, `bank-grt`, `bank-route`, `bank-final`, `bank-gds` (and `top-...`) | clock tree, global route, detailed route, fill and extraction, followed in the bank by a routing check and repair (`flow/stages/drc_repair.tcl`) and at the top by the timing ECO (`flow/stages/eco.tcl`), GDS |
| `make bank-views`, `top-views`, `bank-eco-views`, `top-eco-views` | hand-off views of one level and build under `build/views/` (`dedup_bank`, `dedup_top`, `dedup_bank_eco`, `dedup_top_eco`): GDS, LEF, Liberty per corner (each in its own session), netlist, SPEF per corner, SDC per mode, pin order (`doc/integration.rst`) |
| `make views` | all four view sets |
| `make bank-picture`, `make top-picture` | a picture of the final layout |
| `make bank-abstract` | the bank's LEF and Liberty after its global route; `BANK_VIEW_DIR=build/dedup_bank/abstract` starts the top on it before the bank is routed |
| `make signoff` | both levels and both builds (frozen and kit-update ECO) from RTL to GDS, the sign-off command on all four with `--record`, the views, then the own checks on both builds (`make check-eco` for the ECO builds); 3 h 16 min as `make -j2 signoff NUM_THREADS=10` in the release 1.2 run, whose databases came out byte-identical to those made at five and seven threads; the largest stage (the bank's kit-update ECO) peaked at 15,254,548 kB, and two jobs side by side stayed within the machine's 48 GB with a `--release` run beside them |
| `make signoff-bank`, `make signoff-top`, `make signoff-bank-eco`, `make signoff-top-eco` | one build's whole sign-off run; a top's run comes after its bank's run, which it reads |
| `make bank-kit-update`, `make top-kit-update` | banned-cell count and timing of the final database extracted with the kit's rules and with the kit update's wire capacitance (rules written by `scripts/kit_update_rules.py` under `build/`) |
| `make bank-eco` | the bank's kit-update ECO on a copy of its final database (`flow/stages/kit_eco.tcl`), signed off with `signoff/dedup_bank_eco.toml` |
| `make top-eco` | the top's kit-update ECO on a copy of its final database with the ECO bank's views (run `make bank-eco-views` first), with its Vt and hold passes on extracted timing; signed off with `signoff/dedup_top_eco.toml` |
| `make check-reset`, `check-scan`, `check-flat-timing`, `check-view-agreement`, `check-levels`, `check-ir` | the project's own checks of what the sign-off command does not measure; `check-view-agreement` compares the top's own timing through the banks' views with flat timing on the 20 worst crossbar lines into the banks and the 20 worst bank lines into the merge, within 5 ps (`scripts/view_agreement.tcl`) |
| `make skew-decomposition`, `make eco-skew-decomposition` | a diagnosis, not a check: the flat skew at SS split into the spread of the arrivals, the derate and the Liberty's capacitance ranges, on the sign-off outputs (`scripts/skew_decomposition.sh`) |
| `make tree-flat-timing` | the same diagnosis before routing: both levels' clocked databases (`TREE_STAGE`, default `4_1_tree`) with estimated wires (`flow/stages/estimate.tcl`), timed flat in func mode at SS and split into the three parts |
| `make derated-libs` | run-time copies of the kit's Liberty with the bank's early and late derates in their delay tables (`scripts/derate_liberty.py`), from which the timing views are written, since `write_timing_model` leaves `set_timing_derate` out |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_faults.sh` | shows each own check failing on a damaged input |

Every stage saves a database under `build/<level>/` and is redone when the content of its inputs
changes. `build/` is not committed. `ROUTE_END_ITERATION=N` stops detailed routing after that
iteration for a time-boxed run; the routes recorded in `runs/` name the value they used. Both
levels route clean without it (detailed route of the release 1.2 run at ten threads: bank 19
minutes, top 17 minutes).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, the corrected macro models, own simulation benches |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow: a small library, stage scripts and per-level setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks and CI |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs, their records and layout pictures |

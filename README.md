# Monadnock-DEDUP

Monadnock-DEDUP is the hash deduplication unit for UNION DISTINCT in an analytics accelerator.
It takes rows (a 128-bit normalized key and a 32-bit tuple pointer) from the column-scan unit on
two lanes, and lets every distinct key of a pass leave on the fabric port once, as a survivor when
the pass drains or as a spill row for the next recursion level. It is built on ASAP7 with a
900 MHz core clock and a 1.0 GHz fabric clock, as one top (`dedup_top`) over eight copies of a
hardened bank partition (`dedup_bank`), each bank holding 512 slots in four SRAM macros.

![Routed bank: four macros, the north pin edge and the clock tree](runs/release_1.3_bank_final.png)

The specification is in `doc/plan.rst` and `doc/interface.rst`, the review of the plan in
`doc/design_review.rst`, and integration notes in `doc/integration.rst`.

## Status

**HEAD's frozen top is signed off; its kit-update ECO build is not, and misses its flat skew.**
HEAD differs from the power-up run (`runs/power_up_run.rst`) in the RTL of one crossing and in
two stages after the top's leaf trim. The output FIFO's handshake request crosses into
`clk_fabric` through `dedup_clear_synchronizer`, a synchronizer wrapper with a stage count and an
asynchronous clear (c9486ef), with the same behaviour as a7177e9's flops. The top's layout is
placed from the RTL of a7177e9 and brought to HEAD's RTL by a functional ECO on the routed
database (`flow/stages/functional_eco.tcl`, `eco/dedup_top_request_sync.tcl`), and a clock slew
stage upsizes any clock leaf whose registers read over 60/1.08 ps at TT (`flow/stages/clock_slew.tcl`)
(25ed32d). "Request-sync ECO run" below is the layout of HEAD: the power-up run's top, with its
synthesis and placement made again from a7177e9 and found equal byte for byte, then these two
stages, the kit update and the top's kit-update ECO, at `NUM_THREADS=8`; the bank and its ECO
build are the handshake run's, signed off again because their bench reads the top's RTL
(`runs/request_sync_eco_run.rst`). The handshake run's signed-off tops (8dd5aa3, top ECO b7052a5)
and release 1.3 have the power-up fault that a7177e9 mended.

**Release 1.3 is commit ae1a23f.** Its run is one `make -j2 signoff NUM_THREADS=8` on a clean
clone of ae1a23f from an empty build folder, at that commit from start to end (01:50 to 05:30),
then `signoff run --release` on each configuration at the same commit (`runs/release_1.3.rst`).
"Release run" below is this run. It differs from release 1.2 in the flow after routing: the
clock leaves of both levels are trimmed by Vt on the final extraction as the last stage, the
bank's views take their clock-to-output arcs from a session without derates, and the top's two
ECOs mend hold after their routes with incremental routes. The commits after ae1a23f and before
7ba3f40 change records, two own checks' scripts and the view writer's ordering of timing groups,
not the design; 7ba3f40 and later are described above.

| Build | Verdict | Run |
|---|---|---|
| bank (`dedup_bank`), HEAD | **signed off**: SIGNOFF PASS, 28 passed (RTL of c9486ef; the handshake run's database); no `--release` run at HEAD (the handshake run's, 8dd5aa3, passed 29) | request-sync ECO run |
| bank after the kit-update ECO, HEAD | **signed off**: SIGNOFF PASS, 29 passed (RTL of c9486ef; the handshake run's database); no `--release` run at HEAD (the handshake run's, 8dd5aa3, passed 30) | request-sync ECO run |
| top (`dedup_top`), HEAD | **signed off**: SIGNOFF PASS, 29 passed (`--record`); no `--release` run | request-sync ECO run, 25ed32d |
| top after the kit-update ECO, HEAD | **not signed off**: a sign-off run without bench, coverage, mutants, gatesim and drc failed `clocks` (clock slew at TT 60.2 ps against 60 ps on `u_ingress1/skid_cfg_reg`) with 23 checks passed; its flat skew at SS is 122.9 ps; its database files were removed by make after the run (`runs/request_sync_eco_run.rst`) | request-sync ECO run, 25ed32d |
| top, handshake RTL (power-up fault) | signed off: SIGNOFF PASS, 29 passed; `--release` SIGNOFF PASS, 30 passed | handshake run, 8dd5aa3 |
| top after the kit-update ECO, handshake RTL (power-up fault) | signed off: SIGNOFF PASS, 30 passed; no `--release` run | handshake run, b7052a5 |
| bank (`dedup_bank`) | **signed off**: SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 29 passed | release 1.3 run, ae1a23f |
| bank after the kit-update ECO (`dedup_bank_eco`) | **signed off**: SIGNOFF PASS, 29 passed; `--release` SIGNOFF PASS, 30 passed | release 1.3 run, ae1a23f |
| top (`dedup_top`) | **signed off**: SIGNOFF PASS, 29 passed; `--release` SIGNOFF PASS, 30 passed | release 1.3 run, ae1a23f |
| top after the kit-update ECO (`dedup_top_eco`) | **signed off**: SIGNOFF PASS, 30 passed; `--release` SIGNOFF PASS, 31 passed | release 1.3 run, ae1a23f |

- Open: the ECO build's clock slew at TT on `u_ingress1/skid_cfg_reg` (60.2 ps; the clock slew
  stage leaves room for 8% from the kit update, and this leaf's wire rose 13%), its whole
  sign-off run and the own checks that read it.
- Open: the flat skew of `clk_core`. The frozen top reads 102.1 ps at SS (`make
  check-flat-timing`, within release 1.3's 107.8 ps, over the 100 ps limit) and 100.0 ps at FF
  (at the limit, not under it). The ECO build reads 122.9 ps at SS on its stage's own extraction,
  over release 1.3's 112.2 ps: the ECO's route takes up the spine's H-tree wires
  (`clock_spine_column_1_0_net` 2,010 to 2,690 ohm) and the merge's registers end 15 ps later
  than the rest; holding those wires through the route crashed OpenROAD, and no mend is in the
  flow. The rows `clock_skew` and `flat_timing` stay in `signoff/pending`.
- Open: a surviving mutant in the new wrapper (`rtl/dedup_clear_synchronizer.sv:14`, the flops
  never reset). A bench run that sets the flops' power-up values catches it, but sign-off refuses
  a bench that reaches inside the design, and no run through the ports alone was written; `make
  check-power-up` fails on the same kind of fault.
- Passed on HEAD's frozen top: `make check-power-up` (RTL, 0 of 1,200 seeds), scan shift through
  all ten chains, the four-state reset simulation on its netlist, the level figures (SLVT 3.90%,
  channels 11.898 um), view agreement, the IR sum, and flat setup and hold in both modes and
  corners on its sign-off outputs (func SS +28.4 / +31.6 ps, func FF hold +4.7 ps).

Earlier releases: **release 1.2 is commit 715abf1** (the same design as releases 1.0 and 1.1 from one clean run, `runs/release_1.2.rst`; fifth skew attempt, not released: `runs/skew_fifth_attempt.rst`), **release 1.1 is commit a7ffa59** (the top ECO's stage gained flat rounds that met its flat setup, `runs/release_1.1.rst`),
and **release 1.0 is commit 45ffbe9** (`runs/release_1.0.rst`; its make moved between commits while
it ran, and its first runs of the tops failed `levels` until 45ffbe9 ordered each top's run after
its bank's). The release 1.2 run made their bank, bank ECO and top builds and release 1.1's top
ECO build again byte for byte; release 1.0's top ECO build, without the flat rounds, is replaced.

The RTL is frozen at commit 8139e50 (the bank's modules unchanged since 8e986b1), with three
changes after the freeze: 3669f43, which lets Icarus build the RTL view of the reset simulation
(`doc/plan.rst`, RTL freeze), and the output FIFO's reset handshake (7ba3f40) and its read side's
reset of the handshake's request flops (a7177e9). The outlines fixed at the freeze are in the lock as goals: the bank
die is 144.342 x 96.930 um (13,991 um2, core 142.182 x 94.770 um), sized for 54% utilization at
1.5:1, and the top die is 633.420 x 316.710 um (200,610 um2) at 2:1.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, distinct keys, before the first freeze | at least 1.8 rows per cycle | 1.8906 | bench `+test=workload` in the sign-off runs, release 1.3 run (ae1a23f) |
| Bank cells (final, without taps, fill) | plan 21,000, locked ceiling 42,000 | 21,642 (synthesis 20,058); 21,664 after the kit-update ECO (release 1.2: 22,514) | bank sign-off runs, release 1.3 run (ae1a23f) |
| Top cells | plan 21,000, locked ceiling 42,000 | Request-sync ECO run (HEAD): 28,941 after the timing ECO, its hold round, the leaf trim and the clock slew stage (synthesis of HEAD's RTL 21,014); 29,329 after the kit-update ECO. Handshake run: 29,504 (synthesis 21,029); 30,143 after the kit-update ECO and its two hold passes (8dd5aa3, top ECO b7052a5). Release 1.3: 28,866 after the timing ECO, its hold round and the leaf trim (synthesis 20,904); 28,894 after the kit-update ECO (release 1.2: 29,670 and 29,710) | top sign-off runs, release 1.3 run (ae1a23f) |
| Die area, bank / top | at most 13,992 / 200,611 um2 (outline at freeze) | 13,991 / 200,610 um2 | sign-off runs, release 1.3 run (ae1a23f) |
| Bank setup / hold, extracted, every mode and corner | no negative slack | +17.0 ps (SS) / +12.7 ps (SS), +6.6 ps (FF); after the kit-update ECO +23.1 ps / +14.7 ps (SS), +7.6 ps (FF) | bank sign-off runs, release 1.3 run (ae1a23f) |
| Top setup / hold, extracted, every mode and corner | no negative slack | Request-sync ECO run (HEAD, sign-off run of the frozen top): +31.8 ps (SS) / +4.7 ps (FF); after the kit-update ECO +13.1 ps (SS) / +0.6 ps (FF) (flow report, not signed off). Handshake run: +21.4 ps (SS) / +6.0 ps (FF), +33.8 ps (SS); after the kit-update ECO +13.7 ps (SS) / +5.7 ps (FF), +34.5 ps (SS) (8dd5aa3, top ECO b7052a5). Release 1.3: +26.3 ps (SS) / +8.1 ps (FF), +35.3 ps (SS); after the kit-update ECO +11.5 ps (SS) / +8.4 ps (FF), +34.9 ps (SS) | top sign-off runs, release 1.3 run (ae1a23f) |
| Slew, capacitance, fanout | Liberty and SDC limits (320 ps on every pin of the top, bank pins included) | pass at both levels and in both builds | sign-off runs, release 1.3 run (ae1a23f) |
| Bank routing, DRC, LVS | clean | 0 router markers, 0 DRC errors, LVS clean, both builds | bank sign-off runs, release 1.3 run (ae1a23f) |
| Top routing, DRC, LVS | clean | 0 router markers, 0 DRC errors, LVS clean, both builds | top sign-off runs, release 1.3 run (ae1a23f) |
| Static IR, bank / top / sum | 0.8% / 2.2% / 3% | HEAD (request-sync ECO run, frozen top): top 1.74%, sum VDD 2.10%, VSS 2.07% (`make check-ir`); the ECO build's check not run. Handshake run after the kit-update ECO: top 1.74%, sum VSS 2.08% (`make check-eco-ir`). Release 1.3: worst rail bank 0.37%, top 1.74% (ECO build 0.37%, 1.74%); sum VDD 2.11%, VSS 2.07% (ECO build 2.12%, 2.08%) | sign-off runs, `make check-ir` and `make check-eco-ir`, release 1.3 run (ae1a23f) |
| Power on the sustained workload |  | HEAD (request-sync ECO run): top 182.83 mW; after the kit-update ECO 183.72 mW (partial sign-off run). Release 1.3: bank 21.53 mW (19.31 mW in the macros); top 182.87 mW with the eight banks; after the kit-update ECO 21.59 mW and 183.74 mW | sign-off runs, release 1.3 run (ae1a23f) |
| Bank insertion / skew (bank alone, SS, derate on both sides, no common path credited) | plan shares 220 ps / 45 ps (200 ps nominal and 25 ps of spread in the re-planned budget) | 229.4 ps / 54.2 ps before the leaf trim; after it the registers arrive at 201.4 to 229.4 ps (5th to 95th percentile 209.6 to 222.1 ps) | flow reports of the final bank (`6_final_clock.rpt`, `6_leaf_trim.rpt`), release 1.3 run (ae1a23f) |
| Insertion to every sink / skew, flat, late derate | 595 ps / 100 ps | Request-sync ECO run (HEAD): frozen build SS 529.7 ps / 102.1 ps (skew open), FF 412.6 ps / 100.0 ps (`make check-flat-timing`); after the kit-update ECO SS 562.4 ps / 122.9 ps on its stage's own extraction (skew open, over release 1.3's 112.2 ps; `runs/request_sync_eco_run.rst`). Handshake run: frozen build SS 578.2 ps / 158.2 ps, FF 438.1 ps / 118.2 ps; after the kit-update ECO SS 576.8 ps / 145.1 ps, FF 435.4 ps / 106.8 ps (8dd5aa3, top ECO b7052a5). Release 1.3: SS 529.0 ps / 107.8 ps (skew open); FF 403.5 ps / 90.5 ps; after the kit-update ECO SS 544.6 ps / 112.2 ps (skew open), FF 418.7 ps / 97.0 ps (release 1.2: SS 124.4 and 121.3 ps) | `make check-flat-timing` and `make check-eco-flat-timing`, release 1.3 run (ae1a23f) |
| Flat timing across the hierarchy, func and shift, SS and FF | no negative slack | Request-sync ECO run (HEAD): frozen build setup func SS +28.4 ps, func FF +241.1 ps, shift SS +1958.7 ps; hold +31.6 ps SS, +4.7 ps FF; fails on its SS skew items alone (`make check-flat-timing`); ECO build func SS setup +10.3 ps, hold +31.9 ps on its stage's own extraction, `make check-eco-flat-timing` not run. Handshake run: setup func SS +20.5 ps, func FF +204.4 ps, shift SS +1896.6 ps; hold +33.8 ps SS, +4.5 ps FF; after the kit-update ECO setup func SS +8.9 ps, func FF +203.5 ps, shift SS +1826.1 ps, hold +34.5 ps SS, +6.4 ps FF; both builds' checks fail on their skew items alone (8dd5aa3, top ECO b7052a5). Release 1.3: setup func SS +26.2 ps, func FF +235.8 ps, shift SS +1891.3 ps; hold +35.3 ps SS, +7.0 ps FF; after the kit-update ECO setup func SS +11.0 ps, func FF +227.0 ps, shift SS +1813.2 ps, hold +34.9 ps SS, +8.2 ps FF; both builds' checks fail on their skew item alone | `make check-flat-timing` and `make check-eco-flat-timing`, release 1.3 run (ae1a23f) |
| Kit update, setup with the raised capacitance (extracted) | margin for the ECO | Request-sync ECO run (HEAD): top -35.8 ps before its ECO, +13.1 ps after it (flow reports). Handshake run: top -36.8 ps before its ECO, +10.7 ps after it (one Vt round, one flat round, two hold passes with 604 buffers, a respace pass, 0 router markers). Release 1.3: bank +4.5 ps before its ECO, +23.1 ps after it; top -23.6 ps before its ECO, +11.5 ps after it (one Vt round, one flat round, no hold pass needed, 0 router markers) | ECO stage reports and sign-off runs of the ECO builds, release 1.3 run (ae1a23f) |
| Hold cells on the top's row inputs |  | 689 after the timing ECO (812 in release 1.2, 2,840 before the timing ECO existed) | timing ECO report, release 1.3 run (ae1a23f) |
| Bank utilization at placement | 54% | 53.20% | `make check-levels`, release 1.3 run (ae1a23f) |
| SLVT share | at most 25% per level | Request-sync ECO run (HEAD): top 3.90%; after the kit-update ECO 3.83%. Handshake run: bank 1.63%, top 3.51%; after the kit-update ECO 1.63% and 3.42%. Release 1.3: bank 1.63%, top 3.59% (clock trees); after the kit-update ECO 1.63% and 3.58% | `make check-levels` and `make check-eco-levels`, release 1.3 run (ae1a23f) |
| Top channels | at most 12 um | 11.898 um, all six | `make check-levels`, release 1.3 run (ae1a23f) |
| Scan shift through every chain, final netlists | every chain shifts | all ten chains: request-sync ECO run (HEAD), both builds, 8 x 5,189, 6,288 and 192 flops; handshake run, both builds, 8 x 5,189, 6,288 and 196; release 1.3 8 x 5,189, 6,280 and 192 | `make check-scan` and `make check-eco-scan`, handshake run and release 1.3 run (ae1a23f) |
| No control output unknown after reset (four-state, Icarus) | none | none, RTL and netlist views, both builds; RTL of HEAD and HEAD's frozen netlist (request-sync ECO run; the ECO build's check could not run, its netlist was removed) | `make check-reset` and `make check-eco-reset`, power-up run, handshake run and release 1.3 run (ae1a23f) |
| No word leaves the fabric port after a short power-up reset (random power-up values, Verilator) | none | 0 of 1,200 seeds fail on HEAD's RTL (42 failed on the FIFO of f59532b) | `make check-power-up`, a7177e9 |
| Coverage, lines and branches | 90% | 100% at both levels; without the two extra bench runs (`--release`) bank 100%, top 99.7% lines and 99.6% branches | sign-off runs, release 1.3 run (ae1a23f) |
| Mutants caught, all / control | 85% / 70% | bank 93.3% / 95.0%; top 96.7% / 100%, with and without `--release` | sign-off runs, release 1.3 run (ae1a23f) |
| Banned cells of the kit update | 0 after the ECO | bank 1 before its ECO, 0 after; top 4 (AOI221x1) before, 0 after; handshake run's top 3 before, 0 after; HEAD's top 2 before, 0 after (request-sync ECO run) | ECO stage reports and `make check-eco-levels`, release 1.3 run (ae1a23f) and handshake run |

Known weaknesses, also in `signoff/pending` where a check covers them: the surviving mutants that
no test reaches through the ports (bank numbers 1, 8 and 106: a drain re-read of emptied slots, an
inverted payload gate clock that nothing reads in the loading cycle, an idle scan-slot bit that
reaches only disabled macro address pins; their reasons are in the closing notes of the function
checks) and the new wrapper's mutant `rtl/dedup_clear_synchronizer.sv:14` (the flops never reset), which a
bench run can reach only from inside the design, where sign-off refuses a bench; the flat skew at SS is over its
limit (102.1 ps on HEAD's frozen top, `make check-flat-timing` in the request-sync ECO run, between the ingress's
gated registers and the merge's and crossbar's registers, about 528 to 530 ps, and a bank's input
registers; the top's registers sit about 8 ps after the banks' median, `runs/power_up_run.rst`;
107.8 ps on the frozen build and 112.2 ps after the kit-update ECO in the release 1.3 run; 122.9 ps
on HEAD's ECO build, whose route takes up the spine's H-tree wires, `runs/request_sync_eco_run.rst`), and of
the 107.8 ps of release 1.3 the arrivals themselves spread 48.1 ps, the 5% derate adds about 33 ps
and the Liberty's input capacitance ranges, whose lower values load the early analysis, about 26
ps (`make skew-decomposition`, `runs/release_1.3.rst`, `runs/clock_skew_decomposition.rst` for
release 1.2); the timing ECO's whole-design route routes the H-tree again, which moved one
column's wide net off its single M6 run on the handshake run's top, so the bank pins are balanced
by Vt only after that route, and only where setup keeps its margin; the merge's registers, clocked through gated taps at the end of the top's spine, are its late end,
and the spine-to-tap wires are long single runs (about 140 um, mostly M6, about 126 ps of slew at
FF at the taps), on which a router patch in a scratch kit-update ECO moved the merge's registers
19 ps later (the ECO's hold pass then mended the hold misses that this caused); the kit-update ECO
build is not trimmed after the kit update; the clock rule of the trunk and H-tree (three times the
minimum width, twice the minimum spacing on M6 and M7) keeps other nets 64 nm from its 96 nm wires,
where the LEF asks 72 nm, so an ECO route can take the track beside such a wire and fail
sign-off's routing check (the handshake run's top ECO did, on one net); the top ECO's respace pass
routes the nets listed in `flow/dedup_top/eco.tcl` again off that track, a list that is empty
until a sign-off run of a layout names such a net (the handshake run's list, which ran at b7052a5,
is kept in `eco/dedup_top_respace_handshake.tcl` outside the build), and the rule itself is
unchanged; the fourth attempt's tree read 97.5 ps
at the tree stage and 116.1 ps routed, since the bank's spread doubled from its placement estimate
to its extraction; on flat timing the row budget counts
from a different register than in the top's own run (31.8 ps later on the row-input paths), so the
timing ECO holds the row inputs to that offset; the timing ECO routes the whole top again, since an
incremental route of all its edits on this top stops on the merge registers' scan pins (DRT-1231),
and then mends hold in rounds whose incremental routes are run again with the stopping nets
destroyed too (one round with 12 buffers in the release run); the bank's own
hold at SS is +12.7 ps in the release run (+2.0 ps in release 1.2) against its derived input budget (flat timing, with the top's real launch,
reads +35.3 ps at SS); in the top's kit-update ECO a resized cell whose new size does not fit in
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
levels, the macro model test, the power-up reset check (`make check-power-up`), the bank flow through global placement (`make ci-flow`) with
`signoff run --early` on its database and the floorplan check (and that check failing on a
damaged copy), and the top's synthesis of the tree's RTL (`make top-rtl-synth`) with `signoff run --early` on its netlist. It ends with a
line `ci: N passed, N failed`. CI calls it through `.ci/run`. On a clean clone of 25ed32d with an
empty HOME, with `CI_THREADS=3` and `CI_SIGNOFF_THREADS=4` on a machine busy with sign-off runs,
`.ci/run` gave `ci: 10 passed, 0 failed` in 23 minutes 46 seconds; the later commits change
records only.

## Building

| Command | What it does |
|---|---|
| `make bank-place`, `make top-place` | synthesis, floorplan, scan, placement of a level |
| `make bank-cts`, `bank-grt`, `bank-route`, `bank-final`, `bank-gds` (and `top-...`) | clock tree, global route, detailed route, fill and extraction, followed in the bank by a routing check and repair (`flow/stages/drc_repair.tcl`) and at the top by the timing ECO (`flow/stages/eco.tcl`), then the leaf trim, and at the top the clock slew stage (`flow/stages/clock_slew.tcl`) and the functional ECO (`flow/stages/functional_eco.tcl`), GDS |
| `make top-synth`, `make top-rtl-synth` | the top's synthesis for its layout, from the RTL of the commit that the Makefile names (`dedup_top_LAYOUT_RTL`, a7177e9, read from git), and the synthesis of the tree's RTL, which the functional ECO (`eco/dedup_top_request_sync.tcl`) and sign-off read |
| `make bank-views`, `top-views`, `bank-eco-views`, `top-eco-views` | hand-off views of one level and build under `build/views/` (`dedup_bank`, `dedup_top`, `dedup_bank_eco`, `dedup_top_eco`): GDS, LEF, Liberty per corner (each in its own session), netlist, SPEF per corner, SDC per mode, pin order (`doc/integration.rst`) |
| `make views` | all four view sets |
| `make bank-picture`, `make top-picture` | a picture of the final layout |
| `make bank-abstract` | the bank's LEF and Liberty after its global route; `BANK_VIEW_DIR=build/dedup_bank/abstract` starts the top on it before the bank is routed |
| `make signoff` | both levels and both builds (frozen and kit-update ECO) from RTL to GDS, the sign-off command on all four with `--record`, the views, then the own checks on both builds (`make check-eco` for the ECO builds); 3 h 16 min as `make -j2 signoff NUM_THREADS=10` in the release 1.2 run, whose databases came out byte-identical to those made at five and seven threads; the largest stage (the bank's kit-update ECO) peaked at 15,254,548 kB, and two jobs side by side stayed within the machine's 48 GB with a `--release` run beside them |
| `make signoff-bank`, `make signoff-top`, `make signoff-bank-eco`, `make signoff-top-eco` | one build's whole sign-off run; a top's run comes after its bank's run, which it reads |
| `make bank-kit-update`, `make top-kit-update` | banned-cell count and timing of the final database extracted with the kit's rules and with the kit update's wire capacitance (rules written by `scripts/kit_update_rules.py` under `build/`) |
| `make bank-eco` | the bank's kit-update ECO on a copy of its final database (`flow/stages/kit_eco.tcl`), signed off with `signoff/dedup_bank_eco.toml` |
| `make top-eco` | the top's kit-update ECO on a copy of its final database with the ECO bank's views (run `make bank-eco-views` first), with its Vt and hold passes on extracted timing; signed off with `signoff/dedup_top_eco.toml` |
| `make check-reset`, `check-power-up`, `check-scan`, `check-flat-timing`, `check-view-agreement`, `check-levels`, `check-ir` | the project's own checks of what the sign-off command does not measure; `check-view-agreement` compares the top's own timing through the banks' views with flat timing on the 20 worst crossbar lines into the banks and the 20 worst bank lines into the merge, within 5 ps (`scripts/view_agreement.tcl`) |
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
| `eco/` | ECO patches: the top's functional ECO, which the flow runs, and the handshake run's respace list (run at b7052a5, outside the build) |
| `scripts/` | the project's own checks and CI |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs, their records and layout pictures |

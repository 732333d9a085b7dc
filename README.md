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

Release 1.0 has not been made. A release candidate, `make signoff` on a clean clone of 09d514a
from an empty build folder (`runs/release_run.rst`), rebuilt and signed off both bank builds and
rebuilt the top, whose sign-off run failed on a fault of the top's timing ECO that 8027b69 mends;
the top's kit-update ECO then stopped on the same fault. The bank's figures come from the release
candidate (the same database, byte for byte, as the closure pass on f115aea), the top's from its
sign-off run in the release candidate where they pass, and from the 4c8d08d top
(`runs/top_slew_clock_pass.rst`) where that run did not finish a check. Each figure names its run.

- The bank is **signed off**: SIGNOFF PASS, 28 checks passed, in the release candidate of 09d514a
  (and in the closure pass on f115aea), and `signoff run --release` gives SIGNOFF PASS, 29 passed.
- The bank's kit-update ECO build (`make bank-eco`) is **signed off**: SIGNOFF PASS, 29 checks
  passed in the release candidate, and SIGNOFF PASS, 30 passed, with `--release`; 0 banned
  instances, 16 cells added and 1 removed (0.075% against the 10% goal).
- The top is **not signed off**: SIGNOFF FAIL, 25 checks passed, in the release candidate. Its
  sign-off run passes slack (setup +13.6 ps SS, hold +5.8 ps FF) and the slew limit (no pin over
  320 ps, was 4; electrical fails only on the pending row that no longer matched, since removed),
  but fails routing, DRC and LVS: the timing ECO wrote its last Vt swaps in the session that had
  extracted the layout, and the outputs lost the router's patches (24,775 M2 minimum-area
  markers, 21,651 V1 enclosure errors, nine M2 shapes missing from the GDS). 8027b69 moves that
  step into a session of its own; that fix has not yet run through a build.
- The top's kit-update ECO (`make top-eco`) stopped in detailed routing on a net that the same
  fault broke. On the 4c8d08d top it ran through, with the new hold pass: 0 banned instances,
  setup +10.4 ps SS, hold +8.4 ps FF with the kit update's capacitance, 0.27% of cells changed
  (`runs/eco_slew_row_hold.rst`), but it has no sign-off run.
- Flat timing across the hierarchy misses setup at SS on the row inputs, -4.6 ps on the trial of
  09d514a's timing ECO (was -8.4 ps): the row budget counts from a bank register on flat timing
  and from one of the top's in the top's own run, 31.8 ps apart on these paths. The flat skew is
  125.5 ps against 100 ps. Both stay open in `signoff/pending` with their causes.

The RTL is frozen at commit 8139e50 (the bank's modules unchanged since 8e986b1), with one change
after the freeze, 3669f43, which lets Icarus build the RTL view of the reset simulation
(`doc/plan.rst`, RTL freeze). The outlines fixed at the freeze are in the lock as goals: the bank
die is 144.342 x 96.930 um (13,991 um2, core 142.182 x 94.770 um), sized for 54% utilization at
1.5:1, and the top die is 633.420 x 316.710 um (200,610 um2) at 2:1.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, distinct keys, before the first freeze | at least 1.8 rows per cycle | 1.8906 | bench `+test=workload` in both sign-off runs, f115aea |
| Bank cells (final, without taps, fill) | plan 21,000, locked ceiling 42,000 | 22,514 (synthesis 20,058) | bank sign-off run, f115aea |
| Top cells | plan 21,000, locked ceiling 42,000 | 29,815 after the timing ECO (synthesis 20,904) | top kit-update ECO report, release candidate 09d514a |
| Die area, bank / top | at most 13,992 / 200,611 um2 (outline at freeze) | 13,991 / 200,610 um2 | bank sign-off run f115aea, top sign-off run 4c8d08d |
| Bank setup / hold, extracted, every mode and corner | no negative slack | +17.0 ps (SS) / +2.0 ps (SS), +5.8 ps (FF) | bank sign-off run, f115aea |
| Top setup / hold, extracted, every mode and corner | no negative slack | +13.6 ps (SS) / +5.8 ps (FF), +35.3 ps (SS) | top sign-off run, release candidate 09d514a |
| Slew, capacitance, fanout | Liberty and SDC limits (320 ps on every pin of the top, bank pins included) | both pass (the 4c8d08d top had 4 pins over 320 ps) | sign-off runs, release candidate 09d514a |
| Bank routing, DRC, LVS | clean | 0 router markers, 0 DRC errors (36 windows), LVS clean | bank sign-off run, f115aea |
| Top routing, DRC, LVS | clean | fail: the routing check finds 24,775 M2 minimum-area markers and others, DRC 21,651 V1 enclosure errors and more, LVS 9 M2 shapes missing from the GDS, all from the timing ECO's write after extraction (mended in 8027b69, not rerun); the 4c8d08d top was clean (0 DRC errors in 410 windows) | top sign-off run, release candidate 09d514a |
| Static IR, bank / top / sum | 0.8% / 2.2% / 3% | VDD 0.42% / 1.78% / 2.20%; VSS 0.50% / 1.75% / 2.25% | bank sign-off run f115aea, top sign-off run 4c8d08d, `make check-ir` |
| Power on the sustained workload |  | bank 22.04 mW (19.31 mW in the macros); top 186.92 mW with the eight banks | bank sign-off run f115aea, top sign-off run 4c8d08d |
| Bank insertion / skew (bank alone, SS, derate on both sides, no common path credited) | plan shares 220 ps / 45 ps | 238.0 ps / 54.6 ps (37.3 ps at FF) | flow report of the final bank, f115aea |
| Insertion to every sink / skew, flat, late derate | 595 ps / 100 ps | SS 547.2 ps / 125.5 ps (skew open); FF 410.2 ps / 97.7 ps | `scripts/flat_timing.tcl` in functional mode on the trial of 09d514a's timing ECO (ECO's extraction) |
| Flat timing across the hierarchy, func and shift, SS and FF | no negative slack | func SS setup -4.6 ps (TNS -18.2 ps) on six row-input endpoints (open; was -8.4 ps); hold +33.0 ps SS, +4.6 ps FF; shift passed both at 4c8d08d and was not run on the trial | `scripts/flat_timing.tcl` on the trial of 09d514a's timing ECO; shift `make check-flat-timing` 4c8d08d |
| Kit update, setup with the raised capacitance (extracted) | margin for the ECO | bank +13.3 ps, after the bank's ECO +14.3 ps in its sign-off run; top -17.1 ps before its ECO and +10.4 ps after it (hold +8.4 ps FF), stage figures on the 4c8d08d top, no sign-off run | bank ECO sign-off run 09d514a, `make top-eco` on the 4c8d08d top |
| Hold cells on the top's row inputs |  | 901 (867 in the last top, 2,840 before it) | timing ECO report, 4c8d08d |
| Bank utilization at placement | 54% | 53.2% | `make check-levels`, f115aea |
| SLVT share | at most 25% per level | bank 4.38%, top 4.02% (clock trees) | `make check-levels`, bank f115aea, top 4c8d08d |
| Top channels | at most 12 um | 11.898 um, all six | `make check-levels`, 4c8d08d |
| Scan shift through every chain, final netlists | every chain shifts | all ten chains (8 x 5,189, 6,280 and 192 flops) | `make check-scan`, bank f115aea, top 4c8d08d |
| No control output unknown after reset (four-state, Icarus) | none | none, RTL and netlist views | `make check-reset`, bank f115aea, top 4c8d08d |
| Coverage, lines and branches | 90% | 100% at both levels | both sign-off runs, f115aea |
| Mutants caught, all / control | 85% / 70% | bank 93.3% / 95.0%; top 96.7% / 100% | bank sign-off run f115aea, top sign-off run 4c8d08d |
| Banned cells of the kit update | 0 after the ECO | bank 1 before its ECO, 0 after; top 4 (AOI221x1) before, 0 after its ECO stage on the 4c8d08d top | `make check-levels`, bank f115aea and its ECO; top ECO stage report |

Known weaknesses, also in `signoff/pending` where a check covers them: the surviving mutants that
no test reaches through the ports (bank numbers 1, 8 and 106: a drain re-read of emptied slots,
an inverted payload gate clock that nothing reads in the loading cycle, an idle scan-slot bit
that reaches only disabled macro address pins; their reasons are in the closing notes of the
function checks); a `rst_fabric_n` pulse in test mode that holds no core clock edge while the
output FIFO holds words repeats those words, which the specification rules out; the flat skew at
SS is over its limit, with the top's registers spread over 506 to 545 ps against the banks' 483
to 529 ps and the derate taking some 75 ps of the 100 ps; on flat timing the row budget counts
from a bank register, so six row inputs read 4.6 ps short there while the top's own sign-off
passes them; the timing ECO routes the whole top again, since an incremental route on this top
stops on the merge registers' scan pins (DRT-1231); the bank's own hold at SS is +2.0 ps against
its derived input budget (flat timing, with the top's real launch, reads +33.0 ps at SS); the top's
kit-update ECO configuration excepts hold buffers from the placement freeze by their name prefix,
since one that the ECO resizes may be shifted and their names change from build to build.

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
line `ci: N passed, N failed`. CI calls it through `.ci/run`. On a clean clone of 09d514a with an
empty HOME and no flow variables set (`CI_THREADS=2`, `CI_SIGNOFF_THREADS=2`, on a machine busy
with the release candidate's build) it gave `ci: 9 passed, 0 failed` in 27 minutes.

## Building

| Command | What it does |
|---|---|
| `make bank-place`, `make top-place` | synthesis, floorplan, scan, placement of a level |
| `make bank-cts`, `bank-grt`, `bank-route`, `bank-final`, `bank-gds` (and `top-...`) | clock tree, global route, detailed route, fill and extraction, followed in the bank by a routing check and repair (`flow/stages/drc_repair.tcl`) and at the top by the timing ECO (`flow/stages/eco.tcl`), GDS |
| `make bank-views`, `top-views`, `bank-eco-views`, `top-eco-views` | hand-off views of one level and build under `build/views/` (`dedup_bank`, `dedup_top`, `dedup_bank_eco`, `dedup_top_eco`): GDS, LEF, Liberty per corner (each in its own session), netlist, SPEF per corner, SDC per mode, pin order (`doc/integration.rst`) |
| `make views` | all four view sets |
| `make bank-picture`, `make top-picture` | a picture of the final layout |
| `make bank-abstract` | the bank's LEF and Liberty after its global route; `BANK_VIEW_DIR=build/dedup_bank/abstract` starts the top on it before the bank is routed |
| `make signoff` | both levels and both builds (frozen and kit-update ECO) from RTL to GDS, the sign-off command on all four with `--record`, the views, then the own checks on both builds (`make check-eco` for the ECO builds); hours, run as `make -j2 signoff NUM_THREADS=10` |
| `make signoff-bank`, `make signoff-top`, `make signoff-bank-eco`, `make signoff-top-eco` | one build's whole sign-off run |
| `make bank-kit-update`, `make top-kit-update` | banned-cell count and timing of the final database extracted with the kit's rules and with the kit update's wire capacitance (rules written by `scripts/kit_update_rules.py` under `build/`) |
| `make bank-eco` | the bank's kit-update ECO on a copy of its final database (`flow/stages/kit_eco.tcl`), signed off with `signoff/dedup_bank_eco.toml` |
| `make top-eco` | the top's kit-update ECO on a copy of its final database with the ECO bank's views (run `make bank-eco-views` first), with its Vt and hold passes on extracted timing; signed off with `signoff/dedup_top_eco.toml` |
| `make check-reset`, `check-scan`, `check-flat-timing`, `check-levels`, `check-ir` | the project's own checks of what the sign-off command does not measure |
| `make model` | the Murphi models (outside CI) |
| `scripts/check_faults.sh` | shows each own check failing on a damaged input |

Every stage saves a database under `build/<level>/` and is redone when the content of its inputs
changes. `build/` is not committed. `ROUTE_END_ITERATION=N` stops detailed routing after that
iteration for a time-boxed run; the routes recorded in `runs/` name the value they used. Both
levels route clean without it (bank 30 minutes at 10 threads, top 23 minutes at 8).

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

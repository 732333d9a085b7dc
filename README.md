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

The bank's figures come from the closure pass (`runs/closure_pass.rst`, flow of f115aea), the
top's from its rebuild with the slew limit (`runs/top_slew_clock_pass.rst`, flow of 4c8d08d, on
the bank of f115aea), and the bank's kit-update ECO from `runs/kit_eco_bank.rst`. Each run was a
whole `signoff run ... --record`, then the project's own checks on those databases. Each figure
names its run.

- The bank is **signed off**: SIGNOFF PASS, 28 checks passed (flow of f115aea, RTL of 3669f43).
- The bank's kit-update ECO build (`make bank-eco`) is **signed off**: SIGNOFF PASS, 29 checks
  passed, 0 banned instances, 16 cells added and 1 removed (0.075% against the 10% goal).
- The top is **not signed off**: SIGNOFF OPEN with 28 checks passed and one open, electrical, where 4 pins exceed the 320 ps slew limit at SS (worst 368.9 ps, was 6 pins and 392.4 ps). Slack passes in every mode and corner (setup +2.0 ps SS, hold +6.6 ps FF), and routing, DRC, LVS and IR pass.
- Flat timing across the hierarchy misses setup by 8.4 ps at SS, on the row inputs only, because
  on flat timing the 450 ps row budget counts from a bank register near the mean clock arrival
  rather than from one of the top's. The crossbar's paths into the banks, which failed by 23.0 ps,
  pass since the slew limit now covers the banks' pins. The flat skew is 121.1 ps against 100 ps.
  Both stay open in `signoff/pending` with their causes.
- The top's kit-update ECO (`make top-eco`) is written and was run on a stand-in top only
  (`runs/kit_eco_top.rst`). It has not run on the rebuilt top, and release 1.0 has not been made.

The RTL is frozen at commit 8139e50 (the bank's modules unchanged since 8e986b1), with one change
after the freeze, 3669f43, which lets Icarus build the RTL view of the reset simulation
(`doc/plan.rst`, RTL freeze). The outlines fixed at the freeze are in the lock as goals: the bank
die is 144.342 x 96.930 um (13,991 um2, core 142.182 x 94.770 um), sized for 54% utilization at
1.5:1, and the top die is 633.420 x 316.710 um (200,610 um2) at 2:1.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, distinct keys, before the first freeze | at least 1.8 rows per cycle | 1.8906 | bench `+test=workload` in both sign-off runs, f115aea |
| Bank cells (final, without taps, fill) | plan 21,000, locked ceiling 42,000 | 22,514 (synthesis 20,058) | bank sign-off run, f115aea |
| Top cells | plan 21,000, locked ceiling 42,000 | 29,783 after the timing ECO (synthesis 20,904) | timing ECO report, 4c8d08d |
| Die area, bank / top | at most 13,992 / 200,611 um2 (outline at freeze) | 13,991 / 200,610 um2 | bank sign-off run f115aea, top sign-off run 4c8d08d |
| Bank setup / hold, extracted, every mode and corner | no negative slack | +17.0 ps (SS) / +2.0 ps (SS), +5.8 ps (FF) | bank sign-off run, f115aea |
| Top setup / hold, extracted, every mode and corner | no negative slack | +2.0 ps (SS) / +6.6 ps (FF), +36.2 ps (SS) | top sign-off run, 4c8d08d |
| Slew, capacitance, fanout | Liberty and SDC limits (320 ps on every pin of the top, bank pins included) | bank passes; top 4 pins over the 320 ps slew limit at SS, worst 368.9 ps (open) | bank sign-off run f115aea, top sign-off run 4c8d08d |
| Bank routing, DRC, LVS | clean | 0 router markers, 0 DRC errors (36 windows), LVS clean | bank sign-off run, f115aea |
| Top routing, DRC, LVS | clean | 0 router markers, routing check passes, 0 DRC errors (410 windows), LVS clean | top sign-off run, 4c8d08d |
| Static IR, bank / top / sum | 0.8% / 2.2% / 3% | VDD 0.42% / 1.78% / 2.20%; VSS 0.50% / 1.75% / 2.25% | bank sign-off run f115aea, top sign-off run 4c8d08d, `make check-ir` |
| Power on the sustained workload |  | bank 22.04 mW (19.31 mW in the macros); top 186.92 mW with the eight banks | bank sign-off run f115aea, top sign-off run 4c8d08d |
| Bank insertion / skew (bank alone, SS, derate on both sides, no common path credited) | plan shares 220 ps / 45 ps | 238.0 ps / 54.6 ps (37.3 ps at FF) | flow report of the final bank, f115aea |
| Insertion to every sink / skew, flat, late derate | 595 ps / 100 ps | SS 544.0 ps / 121.1 ps (skew open); FF 405.6 ps / 92.8 ps | `make check-flat-timing`, 4c8d08d |
| Flat timing across the hierarchy, func and shift, SS and FF | no negative slack | func SS setup -8.4 ps (TNS -67.0 ps) on the row inputs only (open); hold +33.0 ps SS, +4.5 ps FF; shift passes setup and hold at both corners | `make check-flat-timing`, 4c8d08d |
| Kit update, setup with the raised capacitance (extracted) | margin for the ECO | bank +13.3 ps (2.8 ps lost), after the bank's ECO +14.3 ps in its sign-off run; top not measured on the rebuilt top | `make bank-kit-update` f115aea, bank ECO sign-off run |
| Hold cells on the top's row inputs |  | 901 (867 in the last top, 2,840 before it) | timing ECO report, 4c8d08d |
| Bank utilization at placement | 54% | 53.2% | `make check-levels`, f115aea |
| SLVT share | at most 25% per level | bank 4.38%, top 4.02% (clock trees) | `make check-levels`, bank f115aea, top 4c8d08d |
| Top channels | at most 12 um | 11.898 um, all six | `make check-levels`, 4c8d08d |
| Scan shift through every chain, final netlists | every chain shifts | all ten chains (8 x 5,189, 6,280 and 192 flops) | `make check-scan`, bank f115aea, top 4c8d08d |
| No control output unknown after reset (four-state, Icarus) | none | none, RTL and netlist views | `make check-reset`, bank f115aea, top 4c8d08d |
| Coverage, lines and branches | 90% | 100% at both levels | both sign-off runs, f115aea |
| Mutants caught, all / control | 85% / 70% | bank 93.3% / 95.0%; top 96.7% / 100% | bank sign-off run f115aea, top sign-off run 4c8d08d |
| Banned cells of the kit update | 0 after the ECO | bank 1 before its ECO, 0 after; top 4 (AOI221x1), no ECO yet | `make check-levels`, bank f115aea and its ECO, top 4c8d08d |

Known weaknesses, also in `signoff/pending` where a check covers them: the surviving mutants that
no test reaches through the ports (bank numbers 1, 8 and 106: a drain re-read of emptied slots,
an inverted payload gate clock that nothing reads in the loading cycle, an idle scan-slot bit
that reaches only disabled macro address pins; their reasons are in the closing notes of the
function checks); a `rst_fabric_n` pulse in test mode that holds no core clock edge while the
output FIFO holds words repeats those words, which the specification rules out; the flat skew at
SS is over its limit, with the top's registers spread over 506 to 545 ps against the banks' 483
to 529 ps and the derate taking some 75 ps of the 100 ps; on flat timing the row budget counts
from a bank register, so the row inputs read 8.4 ps short there while the top's own sign-off
passes them; the timing ECO routes the whole top again, since an incremental route on this top
stops on the merge registers' scan pins (DRT-1231); the bank's own hold at SS is +2.0 ps against
its derived input budget (flat timing, with the top's real launch, reads +33.0 ps at SS).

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
line `ci: N passed, N failed`. CI calls it through `.ci/run`. On a clean clone of 7a223bc with an
empty HOME and no flow variables set (`CI_THREADS=2`, `CI_SIGNOFF_THREADS=2`, on a machine busy
with a sign-off run) it gave `ci: 9 passed, 0 failed` in 29 minutes.

## Building

| Command | What it does |
|---|---|
| `make bank-place`, `make top-place` | synthesis, floorplan, scan, placement of a level |
| `make bank-cts`, `bank-grt`, `bank-route`, `bank-final`, `bank-gds` (and `top-...`) | clock tree, global route, detailed route, fill and extraction, followed in the bank by a routing check and repair (`flow/stages/drc_repair.tcl`) and at the top by the timing ECO (`flow/stages/eco.tcl`), GDS |
| `make bank-views`, `top-views`, `bank-eco-views`, `top-eco-views` | hand-off views of one level and build under `build/views/` (`dedup_bank`, `dedup_top`, `dedup_bank_eco`, `dedup_top_eco`): GDS, LEF, Liberty per corner (each in its own session), netlist, SPEF per corner, SDC per mode, pin order (`doc/integration.rst`) |
| `make views` | all four view sets |
| `make bank-picture`, `make top-picture` | a picture of the final layout |
| `make bank-abstract` | the bank's LEF and Liberty after its global route; `BANK_VIEW_DIR=build/dedup_bank/abstract` starts the top on it before the bank is routed |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each with `--record`, then the own checks (hours) |
| `make signoff-bank`, `make signoff-top` | one level's whole sign-off run |
| `make bank-kit-update`, `make top-kit-update` | banned-cell count and timing of the final database extracted with the kit's rules and with the kit update's wire capacitance (rules written by `scripts/kit_update_rules.py` under `build/`) |
| `make bank-eco` | the bank's kit-update ECO on a copy of its final database (`flow/stages/kit_eco.tcl`), signed off with `signoff/dedup_bank_eco.toml` |
| `make top-eco` | the top's kit-update ECO on a copy of its final database with the ECO bank's views (run `make bank-eco-views` first), run on a stand-in top only |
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

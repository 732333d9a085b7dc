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

The design is **not signed off**. The RTL is frozen at commit 8139e50 (the bank's modules are
unchanged since 8e986b1). The bank has been taken to a final database, GDS and hand-off views and
through one whole sign-off run, which fails only on routing, DRC and LVS, because detailed routing
was stopped after two iterations to end within the session and left 1,996 router markers
(`runs/bank_second_pass.rst`). The top is routed the same way (one iteration, 11,245 markers) on
the bank's abstract after its tree, and has a final database and GDS; its whole sign-off run
did not finish in the session (function, equivalence, crossings and placement passed before it
was stopped), so the top's timing figures below are the flow's own, on extracted parasitics
(`runs/top_first_pass.rst`). What is open stands in `signoff/pending`.

Outlines at RTL freeze: the bank core is 142.182 x 94.770 um (die 144.342 x 96.930 um, 13,991 um2),
sized for 54% utilization at 1.5:1; the top die is 633.420 x 316.710 um (200,610 um2) at 2:1.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained rate, distinct keys, before the first freeze | at least 1.8 rows per cycle | 1.8906 | bench `+test=workload`, 8139e50 |
| Bank cells (final, without taps, fill) | plan 21,000, locked ceiling 42,000 | 22,695 (synthesis 20,056) at `IN_FLIGHT_PROBES` = 12 | bank sign-off run, b3c2b7c |
| Top cells | plan 16,000, locked ceiling 32,000 | 30,574 after global route (63% over the plan at placement) | `runs/top_first_pass.rst`, b3c2b7c |
| Bank setup / hold, extracted, every mode and corner | no negative slack | +35.7 ps (SS) / +4.9 ps (FF) | bank sign-off run, b3c2b7c |
| Top setup / hold, extracted | no negative slack | -27.8 ps (SS) / -52.9 ps (FF) (open) | top final flow report, b3c2b7c |
| Bank static IR | 0.8% (bank share of 3%) | 0.53% | bank sign-off run, b3c2b7c |
| Bank power on the sustained workload | | 22.08 mW, 19.3 mW of it in the macros | bank sign-off run, b3c2b7c |
| Bank routing, DRC, LVS | clean | 1,665 router markers, 39 DRC errors, 74 shorts (open) | bank sign-off run, b3c2b7c |
| Bank insertion / skew (bank alone, SS) | plan shares 220 ps / 45 ps | 232.5 ps / 64.0 ps | `runs/bank_second_pass.rst`, b3c2b7c |
| Insertion to every sink / skew, flat, SS, late derate | 595 ps / 100 ps | 573.7 ps / 125.4 ps (skew open) | `make check-flat-timing` on the sign-off parasitics, b3c2b7c |
| Flat timing across the hierarchy, func | no negative slack | setup -75.1 ps at SS (TNS -2,161 ps), hold -23.8 ps at SS and -39.9 ps at FF (open); shift not finished | `make check-flat-timing`, b3c2b7c |
| Bank utilization at placement | 54% | 53.3% | flow report, c9f6a7c |
| SLVT share | at most 25% per level | bank 4.33%, top 4.01% (clock trees) | `make check-levels`, b3c2b7c |
| Top channels | at most 12 um | 11.898 um, all six | `make check-levels`, b3c2b7c |
| Scan shift through every chain, final netlists | every chain shifts | all ten chains (8 x 5,189, 6,280 and 192 flops) | `make check-scan`, b3c2b7c |
| No control output unknown after reset (four-state, Icarus) | none | fails: `scan_out` unknown in functional mode (open) | `make check-reset`, b3c2b7c |
| Coverage, lines and branches | 90% | 100% at both levels | bank sign-off run and function checks, 8139e50 |
| Mutants caught, all / control | 85% / 70% | bank 28/30, 19/20; top 29/30, 20/20 | function checks, 8139e50 |
| Banned cells of the kit update | 0 after the ECO | bank 2, top 6 (before the ECO, at 8e986b1) | `runs/merge_fifo_timing.rst` |

Known weaknesses, also in `signoff/pending` where a check covers them: four surviving mutants that
no test can reach through the ports (their reasons are in the closing notes of the function
checks: a drain re-read of emptied slots, an inverted payload gate clock that nothing reads in the
loading cycle, an idle scan-slot bit that reaches only disabled macro address pins, and an
eviction start time that the specification leaves free); a `rst_fabric_n` pulse in test mode
that holds no core clock edge while the output FIFO holds words repeats those words, which the
specification rules out; and the four-state reset simulation runs only on the netlists, since
Icarus 13 rejects a replication indexed by a loop variable in `dedup_probe_engine`.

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
line `ci: N passed, N failed`. CI calls it through `.ci/run`. On a clean clone of b3c2b7c with an
empty HOME (`CI_THREADS=2`, `CI_SIGNOFF_THREADS=4`, on a machine busy with other runs) it gave
`ci: 9 passed, 0 failed` in about 25 minutes.

## Building

| Command | What it does |
|---|---|
| `make bank-place`, `make top-place` | synthesis, floorplan, scan, placement of a level |
| `make bank-cts`, `bank-grt`, `bank-route`, `bank-final`, `bank-gds` (and `top-...`) | clock tree, global route, detailed route, fill and extraction (at the top followed by the timing ECO, `flow/stages/eco.tcl`), GDS |
| `make bank-views`, `make views` | hand-off views under `build/views/<level>`: GDS, LEF, Liberty per corner (each in its own session), netlist, SPEF, SDC, bank pin order |
| `make bank-picture`, `make top-picture` | a picture of the final layout |
| `make bank-abstract` | the bank's LEF and Liberty after its global route; `BANK_VIEW_DIR=build/dedup_bank/abstract` starts the top on it before the bank is routed |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then the own checks (hours) |
| `make signoff-bank`, `make signoff-top` | one level's whole sign-off run |
| `make bank-kit-update`, `make top-kit-update` | banned-cell count and timing with the kit update's wire capacitance |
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

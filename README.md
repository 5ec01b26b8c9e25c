# Eudora-SCH

Eudora-SCH is the command scheduler of an enterprise SSD controller with 16 flash channels of
8 dies. It predicts each command's completion from per-die latency tables and die state, keeps
the commands in a 1,023-node min-heap on their deadlines, and dispatches the earliest deadline
first under per-channel credits, with a miss warning when the prediction at dispatch passes
the deadline. It is one flat ASAP7 block, `eudora_sch`, at 800 MHz, with 18 SRAM macros and
about 63,000 placed cells. The late change `eudora_sch_eco` (eco/README.rst) adds program-suspend
prediction as an ECO on the frozen layout. Pins, budgets, clocks, test and views are in
doc/integration.rst.

![routed frozen layout, run 21](runs/21_frozen_layout.png)

## Status

The figures below come from run 24 (runs/24_bench_starts.rst): one plain `make signoff` at
9edf1fe, in a clean clone with an empty build folder, an empty `HOME` and no python-sat in
`python3`, built both designs from RTL to GDS and signed them off in 3 h 23 min, and
`signoff run --release` then passed on both. Its stage digests equal those of run 21, which
made the frozen layout (runs/21_mended_rtl.rst), and run 22, which made the late change's
layout (runs/22_spread_patch.rst). The late change is made by its ECO flow (eco/flow/) on the
frozen layout, from the RTL, bench and documentation patches in eco/, which apply to the
current RTL. The commits after 9edf1fe change documents and run records only.

| configuration | verdict |
|---|---|
| `eudora_sch` (frozen) | `--release`: `SIGNOFF PASS eudora_sch: 29 passed` (run 24, 9edf1fe); the call's own sign-off gave `SIGNOFF PASS eudora_sch: 27 passed`, with the lock check not applicable as that clone had no lock beside it; own clock check fails on insertion at SS (listed) |
| `eudora_sch_eco` (late change) | `SIGNOFF PASS eudora_sch_eco: 29 passed` (run 24, 9edf1fe); `--release`: `SIGNOFF PASS eudora_sch_eco: 30 passed`; own clock check fails on insertion (listed) |

## Targets and results

Both columns come from run 24 (the same layouts and figures as runs 21, 22 and 23). Timing is routed and
extracted, with 5% OCV, at SS for setup and FF for hold.

| target | limit | `eudora_sch` | `eudora_sch_eco` |
|---|---|---|---|
| main clock at SS, 30 ps uncertainty | 1.25 ns, WNS >= 0 | +25.3 ps | +14.8 ps |
| hold, every corner | >= 0 | +8.9 ps | +8.9 ps |
| slew, capacitance | every limit | worst slew 287.2 ps (limit 320) | worst slew 287.2 ps |
| clock-pin slew at TT, port skew at SS | 60 ps, 62.5 ps | 46.5 ps, 36.2 ps | 46.5 ps, 36.9 ps |
| clock insertion (own check) | under 300 ps | 435.1 ps at SS (fails, listed), 298.6 ps at FF | 534.0 ps at SS, 339.6 ps at FF (fails, listed; the write clock pads) |
| sustained rate | <= 4.0 cycles per insert and per dispatch | 4.0 and 4.0 | 4.0 and 4.0 |
| parked order, latency bounds, die-state order, scrub order | as the interface states | bench passes, 12 of 12 runs (two of them from all ones and from random state) | bench passes, 12 of 12 runs |
| AHB responses at a main reset near an `hclk` edge (own check) | as the interface states | 147 scenarios in each of three delay cases, clean | 147 scenarios in each of three delay cases, clean |
| static IR drop, power at TT | <= 2% per rail | 1.70%, 94.8 mW | 1.70%, 95.3 mW |
| routing, DRC, LVS | clean | 0 violations, 475,420 um; 0 markers in 70 of 350 windows; clean | 0 violations, 496,530 um; 0 markers in 70 of 350 windows; clean |
| placed cells, utilization, SLVT | about 50,000; 52% at start; <= 32% | 62,725, 61.1%, 2.2% | 64,779, 62.0%, 2.3% |
| scan, reset | 16 chains flushed; no unknown control output | 16 of 16; clean | 16 of 16; clean |
| coverage (lines, branches), mutants (all, control) | 90%, 90%; 26 of 30, 14 of 20 | 99.8%, 99.4%; 30 of 30, 18 of 20 | 99.8%, 99.5%; 30 of 30, 18 of 20 |
| gate-level simulation, equiv, frozen cells | every run; equal; only listed changes | 24 of 24; pass; not applicable | 24 of 24; pass; 3,140 cells added, 1,086 removed, 42 resized, 15,941 nets rerouted (pass) |

The figures marked as estimates in the run records rest on the SRAM macros' typical-only
views (power, drop, and paths through the macros).

## Open

- Clock insertion: 435.1 ps at SS against the plan's 300 ps (runs 21, 23 and 24, listed as
  `clock_insertion`; 298.6 ps at FF). The trunk from the west pin across 346 um costs about
  240 ps, and the builder puts two or three levels below every tap or gate; three tree
  designs missed (runs 07 to 11). The ECO's pads delay its die-state write clocks on purpose,
  so it reads more.
- The frozen route can leave setup misses that the ECO stage's repair does not see on its
  estimates (run 21: -7.2 ps after an estimate of +2.1 ps). The Vt step after it mends them
  without a wire changed, and has run on one layout so far.
- The testbench's scoreboard takes die-state operations more than 12 cycles apart to be in
  port order and judges pops against commands accepted 24 cycles before, while the interface
  allows 76 and 68 cycles under a worst legal load (doc/verification.rst, section Scoreboard
  windows). No run has failed on either window.
- DRC runs on 70 of the die's 350 windows, the kit has no antenna rules, and the bump
  positions are assumed. Mutants 102 and 106 survive, argued equivalent (doc/verification.rst).
- A command accepted after a channel's first release, with an earlier deadline than commands
  already parked, leaves after them (the interface note, section Order).

## Release 1.0

Release 1.0 is commit 002692c, as built by run 23's one clean call: `signoff run --release`
gave `SIGNOFF PASS eudora_sch: 29 passed` and `SIGNOFF PASS eudora_sch_eco: 30 passed`. Open
at the release: the clock insertion of both designs (own check, listed in signoff/pending),
DRC run in 70 of the die's 350 windows, the assumed bump positions and the other items under
Open. `make views` was not run on this build; the hand-off views are written from a build of
002692c by `make views`. At 9edf1fe, which adds bench runs and installs the Python packages
that make needs, with no change of RTL, constraints or flow, run 24 built the same layouts and
`signoff run --release` passed on both again (29 and 30).

## Commands

- `make ci` is the test command, which `.ci/run` calls after installing what it needs (about
  15 minutes): the tool check, the model's tests, the function checks of both configurations,
  the own checks on their bad inputs, and the flow through detailed placement with
  `signoff run --early`.
- `make signoff` builds both designs from a clean checkout to GDS and signs them off, with the
  own checks and the scan flush. It first installs the Python packages that `python3` lacks,
  and stops, naming them, if any tools are still missing. It uses
  12 threads, the count at which its layouts repeat, and a detailed route peaks at about 31 GB.
  The late change's layout is built while the frozen block is signed off. In run 23 the frozen
  flow took 1 h 30 min and its sign-off 17 min; the late change's layout took 66 min and its
  sign-off 16 min, and the whole call 2 h 54 min.
- `make eco-signoff` rebuilds only the late change on a frozen build, and `make views` writes
  the hand-off views (doc/integration.rst, section Hand-off views).
- `make digests` lists the digests that each stage wrote to its log, so that two builds can
  be compared stage by stage (`FLOW_BUILD=build/eco/flow` for the late change).
- `make flow-place` and the other `flow-*` targets stop after a stage. A stage reruns only
  when the content of its inputs changes.

## Tools

The project needs the `signoff` command (sign-off 1.6d), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pip, and the ASAP7
platform in `$FLOW_HOME/platforms/asap7`. Where `python3` lacks pytest or python-sat, make
installs pytest 9.2.0 and python-sat 1.9.dev27 from PyPI into `build/python` (`make
python-packages`), which needs PyPI to be reachable. Only `signoff` gives a sign-off
verdict, and only SIGNOFF PASS counts. The own checks (doc/verification.rst) cover what it
does not measure: scan flush, four-state reset, AHB responses at a main reset near an `hclk`
edge, utilization and Vt share, clock insertion.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `eudora_sch` |
| `macros/` | simulation models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench, its runs in `design.json` |
| `model/`, `tests/` | the Python reference model and its tests; own checks' bad inputs in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD Tcl and OpenDB Python stages under make, settings in `flow/config/` |
| `scripts/` | own checks that sign-off does not make |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, verification and integration notes |
| `eco/` | the late change as patches, and its ECO flow in `eco/flow/` |
| `runs/` | the run table and history (runs/runs.rst), a record of each run, `signoff.csv` |

`build/` is a work folder and is not committed.

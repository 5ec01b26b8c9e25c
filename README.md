# Eudora-SCH

Eudora-SCH is the command scheduler of an enterprise SSD controller with 16 flash channels of
8 dies. It predicts each command's completion from per-die latency tables and die state, keeps
the commands in a 1,023-node min-heap on their deadlines, and dispatches the earliest deadline
first under per-channel credits, with a miss warning when the prediction at dispatch passes
the deadline. It is one flat ASAP7 block, `eudora_sch`, at 800 MHz, with 18 SRAM macros and
about 63,000 placed cells. The late change `eudora_sch_eco` (eco/README.rst) adds program-suspend
prediction as an ECO on the frozen layout. Pins, budgets, clocks, test and views are in
doc/integration.rst.

![routed frozen layout, run 19](runs/19_frozen_layout.png)

## Status

Both designs pass sign-off on one frozen layout, but not yet from one clean call, so
Release 1.0 is not made (below). Run 19 (runs/19_one_layout.rst) built the frozen layout by
`make` from empty (flow of e2bfda5) and its late change at a8b7a03. Run 20
(runs/20_eco_fix.rst) added a last repair on the extracted route to the ECO flow and ran it
on run 19's ECO database (call 1), then ran the whole ECO flow by `make eco-signoff` on run
19's frozen layout (call 2), both at fe86367.

| configuration | verdict |
|---|---|
| `eudora_sch` (frozen) | `SIGNOFF PASS eudora_sch: 28 passed` (run 19, a8b7a03); own clock check fails on insertion (listed) |
| `eudora_sch_eco` (late change) | `SIGNOFF PASS eudora_sch_eco: 28 passed` (run 20 call 1, fe86367, on run 19's ECO database; `lock` not applicable in that work tree); own clock check fails on insertion (listed) |

Run 20 call 3, plain `make signoff` of 886b5cf in the build folder of call 2 (run 19's frozen
layout, the ECO made by `make eco-signoff` of fe86367), gave `SIGNOFF PASS eudora_sch: 27
passed` and `SIGNOFF PASS eudora_sch_eco: 28 passed` (`lock` not applicable there, since that
work tree had no copy of the specification's lock), with every own check passing but the
listed clock insertion; `signoff run --release` then passed both from that build (28 and 29
passed). That is one build of both designs, but not a clean call.

Runs 11 and 15 built two layouts from one flow because the repair stage's
`optimize_mirroring` flipped 2 of 24,708 cells differently from run to run on the same input.
Without it, the stages probed (detailed placement, clock tree, repair, global route) repeated
their digests exactly (run 19), and the next clean call's digests will show the rest.

## Targets and results

Both columns come from run 20 call 3: `make signoff` of 886b5cf on one build, whose frozen
layout is run 19's and whose ECO `make eco-signoff` of fe86367 built (call 2). Timing is
routed and extracted, with 5% OCV, at SS for setup and FF for hold.

| target | limit | `eudora_sch` | `eudora_sch_eco` |
|---|---|---|---|
| main clock at SS, 30 ps uncertainty | 1.25 ns, WNS >= 0 | +10.5 ps | +8.0 ps |
| hold, every corner | >= 0 | +6.3 ps | +6.2 ps |
| slew, capacitance | every limit | worst slew 308.6 ps (limit 320) | worst slew 287.1 ps |
| clock-pin slew at TT, port skew at SS | 60 ps, 62.5 ps | 52.3 ps, 24.2 ps | 51.5 ps, 31.2 ps |
| clock insertion (own check) | under 300 ps | 459.0 ps at SS, 315.3 ps at FF (fails, listed) | 572.8 ps at SS, 367.5 ps at FF (fails, listed; the write clock pads) |
| sustained rate | <= 4.0 cycles per insert and per dispatch | 4.0 and 4.0 | 4.0 and 4.0 |
| parked order, latency bounds | as the interface states | bench passes, 12 of 12 runs | bench passes, 12 of 12 runs |
| static IR drop, power at TT | <= 2% per rail | 1.70%, 94.9 mW | 1.70%, 95.5 mW |
| routing, DRC, LVS | clean | 0 violations, 489,300 um; 0 markers in 70 of 350 windows; clean | 0 violations, 547,020 um; 0 markers in 70 of 350 windows; clean |
| placed cells, utilization, SLVT | about 50,000; 52% at start; <= 32% | 62,876, 61.1%, 1.8% | 64,820, 62.0%, 2.5% |
| scan, reset | 16 chains flushed; no unknown control output | 16 of 16; clean | 16 of 16; clean |
| coverage (lines, branches), mutants (all, control) | 90%, 90%; 26 of 30, 14 of 20 | 99.8%, 99.4%; 30 of 30, 18 of 20 | 99.8%, 99.4%; 30 of 30, 18 of 20 |
| gate-level simulation, equiv, frozen cells | every run; equal; only listed changes | 24 of 24; pass; not applicable | 24 of 24; pass; 3,058 cells added, 1,114 removed, 299 resized, 13,556 nets rerouted (pass) |

The figures marked as estimates in the run records rest on the SRAM macros' typical-only
views (power, drop, and paths through the macros).

## Open

- Late change: run 19's two misses (slew 342.0 ps at 8 pins, hold -1.4 ps at one endpoint)
  are mended by the last repair on the extracted route, shown on run 19's ECO database (run 20
  call 1). The whole ECO flow by `make eco-signoff` on run 19's frozen layout (run 20 call 2,
  with the shorter patch route) passed every check (setup +8.0 ps, hold +6.2 ps, worst slew
  287.1 ps), and `make signoff` on that build passed both designs (call 3). Only a clean
  call is missing.
- Clock insertion: 459.0 ps at SS and 315.3 ps at FF against the plan's 300 ps (run 19,
  listed as `clock_insertion`). The trunk from the west pin across 346 um costs about 240 ps,
  and the builder puts two or three levels below every tap or gate; three tree designs missed
  (runs 07 to 11). The ECO's pads delay its die-state write clocks on purpose, so it reads more.
- Release 1.0 needs one clean call that passes both designs (below).
- Time: the patch route now ends with iteration 6 and leaves its markers (42 in runs 19 and
  20) to the repair round's route, which must end with none (37 minutes, was 56). Where the
  last repair acts, its route takes about as long as the others, almost all in two passes
  over the whole die (48 minutes at 6 threads for 28 nets in run 20 call 1).
- DRC runs on 70 of the die's 350 windows, the kit has no antenna rules, and the bump
  positions are assumed. Mutants 102 and 106 survive, argued equivalent (doc/verification.rst).
- A command accepted after a channel's first release, with an earlier deadline than commands
  already parked, leaves after them (the interface note, section Order).

## Release 1.0

Release 1.0 has not been made. It needs one clean call of plain `make signoff` at one commit
that passes both designs, then `signoff run --release` on each from that build, with the
call's digests in runs/ and runs/signoff.csv from its `--record`. The late change first
passed in run 20, and no clean call (about four to four and a half hours here) has run since.
Earlier `--release` passes (runs 13, 14 and 15) came from layouts that the flow no longer
builds.

## Commands

- `make ci` is the test command, which `.ci/run` calls after installing what it needs (about
  15 minutes): the model's tests, the function checks of both configurations, the own checks
  on their bad inputs, and the flow through detailed placement with `signoff run --early`.
- `make signoff` builds both designs from a clean checkout to GDS and signs them off, with the
  own checks and the scan flush. It first stops, naming them, if any tools are missing. It uses
  12 threads, the count at which its layouts repeat, and a detailed route peaks at about 31 GB.
  The late change's layout is built while the frozen block is signed off. Run 19 took about
  1 h 50 min for the frozen flow and 17 min for its sign-off (run 17); the late change took
  1 h 38 min to its sign-off and 25 min for that (run 20 call 2), about 45 min more where the
  last repair has to route. A clean call takes about four to four and a half hours here.
- `make eco-signoff` rebuilds only the late change on a frozen build, and `make views` writes
  the hand-off views (doc/integration.rst, section Hand-off views).
- `make digests` lists the digests that each stage wrote to its log, so that two builds can
  be compared stage by stage (`FLOW_BUILD=build/eco/flow` for the late change).
- `make flow-place` and the other `flow-*` targets stop after a stage. A stage reruns only
  when the content of its inputs changes.

## Tools

The project needs the `signoff` command (sign-off 1.6d), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest and python-sat,
and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Only `signoff` gives a sign-off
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

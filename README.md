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

The block is not signed off. Run 19 (runs/19_one_layout.rst) built the frozen design and the
late change in one build folder, but not in one clean call: the frozen flow by `make` from an
empty folder (restarted from the repair stage at e2bfda5), then sign-off and `make
eco-signoff` at a8b7a03.

| configuration | verdict | commit, run |
|---|---|---|
| `eudora_sch` (frozen) | `SIGNOFF PASS eudora_sch: 28 passed`; own clock check fails on insertion (listed) | a8b7a03 (flow of e2bfda5), run 19 |
| `eudora_sch_eco` (late change) | `SIGNOFF FAIL eudora_sch_eco (not signed off)`: electrical (slew 342.0 ps at 8 pins, limit 320), slack open (hold -1.4 ps at one endpoint), both listed | a8b7a03, run 19 |

The frozen flow now gives one layout from one commit. Its repair stage had called
`optimize_mirroring`, which flipped 2 of 24,708 cells differently from run to run on the same
input, and that split runs 11 and 15 into two layouts. Without it the stage, and every stage
probed around it, repeats its digests exactly (run 19). That is a third layout, on which the
late change's measures for runs 17 and 18 cleared the old misses (setup passes, 34 nets
buffered at their drivers) and left two new ones (Open, below).

## Targets and results

Both columns come from run 19's build: the frozen layout of e2bfda5 and the ECO layout made
from it, signed off at a8b7a03. Timing is routed and extracted, 5% OCV, at SS for setup and
FF for hold.

| target | limit | `eudora_sch` | `eudora_sch_eco` |
|---|---|---|---|
| main clock at SS, 30 ps uncertainty | 1.25 ns, WNS >= 0 | +10.5 ps | +8.8 ps |
| hold, every corner | >= 0 | +6.3 ps | -1.4 ps at FF, 1 endpoint (listed) |
| slew, capacitance | every limit | worst slew 308.6 ps (limit 320) | slew 342.0 ps at 8 pins of two new flops' nets (fails, listed) |
| clock-pin slew at TT, port skew at SS | 60 ps, 62.5 ps | 52.3 ps, 24.2 ps | 50.8 ps, 40.0 ps |
| clock insertion (own check) | under 300 ps | 459.0 ps at SS, 315.3 ps at FF (fails, listed) | 572.6 ps at SS, 367.4 ps at FF (fails, listed; the write clock pads) |
| sustained rate | <= 4.0 cycles per insert and per dispatch | 4.0 and 4.0 | 4.0 and 4.0 |
| parked order, latency bounds | as the interface states | bench passes, 12 of 12 runs | bench passes, 12 of 12 runs |
| static IR drop, power at TT | <= 2% per rail | 1.70%, 94.9 mW | 1.70%, 95.5 mW |
| routing, DRC, LVS | clean | 0 violations, 489,300 um; 0 markers in 70 of 350 windows; clean | 0 violations, 547,942 um; 0 markers in 70 of 350 windows; clean |
| placed cells, utilization, SLVT | about 50,000; 52% at start; <= 32% | 62,876, 61.1%, 1.8% | 64,820, 62.0%, 2.4% |
| scan, reset | 16 chains flushed; no unknown control output | 16 of 16; clean | 16 of 16; clean |
| coverage (lines, branches), mutants (all, control) | 90%, 90%; 26 of 30, 14 of 20 | 99.8%, 99.4%; 30 of 30, 18 of 20 | 99.8%, 99.4%; 30 of 30, 18 of 20 |
| gate-level simulation, equiv, frozen cells | every run; equal; only listed changes | 24 of 24; pass; not applicable | 24 of 24; pass; 3,058 cells added, 1,114 removed, 265 resized, 13,553 nets rerouted (pass) |

The figures marked as estimates in the run records rest on the SRAM macros' typical-only
views (power, drop, and paths through the macros).

## Open

- Late change, electrical: slew 342.0 ps at SS (limit 320) at 8 pins on the `QN` nets of the
  new flops `program_flag[59]` and `program_flag[102]` (run 19, listed). On the routed patch
  they read 161.7 and 271.0 ps, under the repair round's 272 ps margin, so the round did not
  buffer them as it did 34 other nets. The round then gave each a scan delay cell and routed
  it again, and the Vt step refused their SLVT swap for hold.
- Late change, hold: -1.4 ps at FF from `u_dispatch/u_lists.record_key[12][15]_reg` into the
  scan input of the new flop `program_flag[113]` (run 19, listed). The round's hold repair
  stopped at +5.1 ps on its estimates, since it stays off paths near missing setup, and its
  route took the rest. Both misses need a repair of slew and hold on the routed, extracted
  ECO, with only the touched nets routed again (eco/flow/README.rst, section Margins on the
  extracted wires). The misses of runs 17 and 18 on earlier layouts do not appear on this one.
- Clock insertion: 459.0 ps at SS and 315.3 ps at FF against the plan's 300 ps (latest
  clock pin, late arrival, run 19; listed in signoff/pending as `clock_insertion`). The `clk`
  trunk runs from the west pin across the 346 um block, which costs about 240 ps, and the
  tree builder puts two or three levels below every tap or gate. Three tree designs have
  missed it (runs 07 to 11). The ECO's own check reads more, since its pads delay the
  die-state macros' write clocks on purpose.
- Release 1.0 from one build: no single clean call of `make signoff` has yet given both
  designs SIGNOFF PASS. Once the late change's two misses are closed, that call at one
  commit, then `signoff run --release` on both configurations from its build (Release 1.0,
  below).
- Run time: the late change's patch route spends about 25 of its 56 minutes on its last
  eight iterations, at about 1.3 of 12 threads, while 53 to 0 violations are cleared in one
  dense region (run 19). Nothing has cut that yet.
- DRC runs on 70 of the die's 350 windows, and the kit has no antenna rules.
- No document gives the chip's bump positions, so the IR figures rest on an assumed array.
- Mutants 102 and 106 survive in both configurations and are argued equivalent by reasoning
  only (doc/verification.rst).
- After a channel's first release, a command accepted later with an earlier deadline than
  commands already parked leaves after them (the interface note, section Order).

## Release 1.0

Release 1.0 has not been made. A release hands over one frozen layout and its ECO from one
build, both signed off, and that needs one clean call of plain `make signoff` at one commit
that gives SIGNOFF PASS for both, followed by `signoff run --release` on each from the same
build, the call's digests in runs/ and runs/signoff.csv from its `--record`. Run 19's ECO
misses two items, so that call was not started. Earlier passes came from different builds:
the frozen design's `--release` passed on run 11's and run 15's layouts (runs 13 and 15), and
the late change's on run 11's frozen layout only (run 14), layouts that the flow no longer
gives.

## Commands

- `make ci` is the test command, and `.ci/run` installs what it needs and calls it (about 15
  minutes). It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
  on both configurations, the four-state reset check, every own check on its bad input, and
  the flow through detailed placement with its checks and `signoff run --early`.
- `make signoff` builds both designs from a clean checkout to GDS and signs them off. It first
  checks for every tool it calls and stops, naming any that is missing. Then it runs the
  frozen flow into `build/flow/`, `signoff run --record`, the own checks and the scan flush,
  and the late change's ECO flow from the frozen final database into `build/eco/flow/` with
  its own sign-off and checks. It uses 12 threads for the flow and for sign-off, the count at
  which its layouts repeat, and fails if any step fails. A detailed route peaks at about
  27 GB. In run 19 the frozen flow took about 1 h 50 min at 12 threads, its sign-off 17 min
  alone (run 17), and the late change 2 h to its sign-off, an hour of that in the patch
  stage's route (times in runs/19_one_layout.rst).
- `make digests` lists the digests that each stage of `build/flow` wrote to its log (cells
  and pins, nets, wires and guides), so that two builds can be compared stage by stage; `make
  digests FLOW_BUILD=build/eco/flow` lists the late change's.
- `make eco-signoff` rebuilds only the late change on an existing frozen build.
- `make views` writes the hand-off views of both designs to `build/views/` (doc/integration.rst,
  section Hand-off views).
- `make flow-place`, `flow-cts`, `flow-repair`, `flow-global-route`, `flow-route` and
  `flow-final` stop after a stage. A stage reruns only when the content of its inputs changes.

## Tools

The project needs the `signoff` command (sign-off 1.6d), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with pytest and python-sat
(`python3 -m pip install pytest python-sat`), and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. Only `signoff` gives a sign-off verdict, and only SIGNOFF
PASS counts as signed off. The project's own checks (doc/verification.rst) cover only what
sign-off does not measure: scan flush, four-state reset, utilization and Vt share, clock
insertion and the spread at the port registers.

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

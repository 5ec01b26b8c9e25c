# Eudora-SCH

Eudora-SCH is the command scheduler of an enterprise SSD controller with 16 flash channels of
8 dies. It predicts each command's completion from per-die latency tables and die state, keeps
the commands in a 1,023-node min-heap on their deadlines, and dispatches the earliest deadline
first under per-channel credits, with a miss warning when the prediction at dispatch passes the
deadline. It is one flat ASAP7 block, `eudora_sch`, at 800 MHz, with 18 SRAM macros and about
63,000 placed cells.

![routed layout, run 15](runs/15_clean_signoff.png)

**Status: one clean call of `make signoff` (run 15, commit 4cc2b91) built the frozen design to
GDS and gave `SIGNOFF PASS eudora_sch: 28 passed`; in the same call the late change's ECO
repair round stopped in its detailed route, so the call gave no verdict for `eudora_sch_eco`
and exited 2. The block is not signed off as a whole: the own clock check fails on insertion
(450.9 ps at SS against 300 ps, listed after three clock designs), and the late change has not
been rebuilt and signed off by one clean call.** The frozen figures below come from run 15
(runs/15_clean_signoff.rst): a fresh clone of commit 4cc2b91 with an empty build folder,
`make signoff THREADS=12 FLOW_THREADS=12`, no stage run by hand; the frozen half took 1 hour
52 minutes including sign-off, own checks and scan flush. Its ECO half ran the patch stage to a
routed patch with 0 markers; the repair round's route then stopped on DRT-1231 at the
scan-enable pin of a frozen flop whose net it had ripped up, and its retry in the same session
ended with 5,745 violations (run 15, section Late change; Open, below). The late change's last sign-off is run 14
(runs/14_eco_leaves.rst): `make eco-signoff` at commit 1f20050 built the ECO from run 11's
frozen database to GDS and ended `SIGNOFF PASS eudora_sch_eco: 29 passed` (setup +11.7 ps at
SS, hold +7.7 ps at FF), and `signoff run --release` on that build at commit a865bda ended
`SIGNOFF PASS eudora_sch_eco: 30 passed`. Run 14 call 5 ran `make signoff` once for both
designs on that build with every layout stage up to date (both SIGNOFF PASS, exit 2 from the
own clock checks).

## RTL freeze and outline

The RTL is frozen. The outline that the 52% starting utilization and the 4:1 ratio give for
the frozen netlist (6,390.4 um2 of cells, 9,129.1 um2 of macros) is fixed in
flow/config/outline.tcl and held by goals in signoff/eudora_sch.toml:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 345.6 | 86.4 | 29,859.8 |
| die | 349.92 | 90.72 | 31,744.7 |

The one RTL change after freeze, the parked order (doc/design_review.rst, section Parked order
after freeze), came from the failing run `test=parked_deadline` and a review finding.

## Targets and results

Frozen design, run 15 (one clean call of 4cc2b91) unless marked.

| target | limit | measured | from |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.25 ns, WNS >= 0 | +12.3 ps routed and extracted (sign-off `slack` passes) | run 15 |
| fabric clock | 2.5 ns | met (sign-off `slack`) | run 15 |
| hold, every corner, 8 ps | >= 0 | +7.3 ps at FF (sign-off `slack` passes) | run 15 |
| sustained rate | <= 4.0 cycles per insert and per dispatch | 4.0 and 4.0 (8,000 cycles, 2,000 each) | bench `test=workload`, run 15 |
| accept to eligible, pop to dispatch | 5 and 6 cycles | accept to `disp_valid` at most 10 cycles at the ports (bound 12); RTL assertions for each | bench `test=latency`, run 15 |
| parked order | earliest deadline leaves first on a credit | `test=parked_deadline`, `release_worst`, `random_starved` pass | sign-off `bench`, run 15 |
| SLVT share | <= 32% of cells | 1.8% (1,111 cells) | `check_layout_figures.py`, run 15 |
| starting utilization | 52% | 52.0% at the floorplan, 61.1% final | run 15 |
| size | about 50,000 cells | 62,884 placed cells and 3,987 taps (56,316 synthesized) | run 15 |
| clock insertion | under 300 ps | 450.9 ps at SS and 305.9 ps at FF (latest pin, late arrival); fails | `check_clock_spread.py`, run 15, open |
| port registers | within 30 ps of the mean | 16.7 ps (flow), 29.9 ps port skew at sign-off, which passes | run 15 |
| clock-pin slew | 60 ps at TT | 53.1 ps | sign-off `clocks`, run 15 |
| hold buffers | | 311 (256 at repair, 55 at global route; run 07: 2,909) | flow logs, run 15 |
| static IR drop | <= 2% per rail | 1.70% at sign-off at the assumed bump sources (94.9 mW, 81.7 mW of it macros) | run 15 |
| routing, antennas | clean, signals M1-M7 | 0 router markers, 488,605 um; the kit has no antenna rules | run 15 |
| LVS | clean | clean | run 15 |
| DRC | clean | 0 markers in the 70 windows checked | run 15 |
| electrical | every limit | worst slew 295.8 ps against 320 at SS | run 15 |
| scan | 16 chains, flushed | 15 of 649-650 flops on `clk`, 1 of 99 on `hclk`; all 16 shift on the final netlist | `scan_flush.py`, run 15 |
| reset | no control output unknown after reset | none (four-state Icarus) | `check_reset_x.py`, run 15 |
| coverage | 90% of lines and branches | 99.8% and 99.4% | sign-off, run 15 |
| mutants | 26 of 30, 14 of 20 | 100% and 90% of control | sign-off draw, run 15 |
| gate-level simulation | every run on both netlists | 24 of 24 | sign-off `gatesim`, run 15 |

Run 11, the previous clean call (452ae7d), gave the same design +7.9 ps of setup and 452.1 ps
of insertion: the repair stage does not repeat exactly at a fixed thread count (not traced).

Until run 11 the clock check read each pin's early arrival, so runs 07 to 10 give insertion
about 55 ps low (run 10: 395.8 ps read so, 450.9 ps late on the same database).

Late change (`eudora_sch_eco`): the patched specification, model, RTL and bench pass lock,
design, bench, coverage (99.8% and 99.4%) and mutants (100% and 80% of control) in CI (`make
eco-function`). Run 10's ECO layout failed its sign-off on equiv and timing (setup -1,132.4 ps
at SS). Run 11 found and fixed three causes (runs/11_clean_call.rst, section Late change):

| ECO figure | run 10 | run 11 |
|---|---|---|
| changed sinks found | 389 by patterns; 5 AHB registers missed | 389 by patterns, 5 more by SAT proof, 2 undecided and copied |
| rerouted wire against half-perimeter | 1.70 | 1.26 (ECO global route holds back less capacity) |
| routed patch, extracted, before repair after the route | setup -1,132.4 ps, hold -130.9 ps | setup -99.4 ps, hold +7.3 ps (trial from run 10's database) |
| repair on placement estimates | setup -48.5 ps, every resized frozen cell put back | setup +4.8 ps, 82 frozen cells resized at their width and place, 17 put back |
| routed layout, `make eco-signoff` | 0 markers, sign-off FAIL (6 checks) | route stopped on DRT-1231, no sign-off |
| hand run of the stages after the patch (not by make, from run 10's frozen database) | | 0 markers; equiv, rtl, gatesim, clocks, drc, lvs and frozen pass; setup -79.1 ps at SS (90 endpoints), slew 355.3 ps at 16 pins, hold +7.3 ps |

Run 12 (runs/12_eco_make.rst) added nets on frozen cells with a rerouted pin to the ECO route
(no DRT-1231; 14,966 nets routed to 0 markers), pad buffers on the die-state macros' write
clocks, LVT to SLVT swaps on the routed database, and wider repair margins:

| ECO figure, run 12 call 2 (`make eco-signoff`, 9792bd1) | measured |
|---|---|
| sign-off | FAIL, 28 passed; failed: slack |
| setup, SS | -10.1 ps, 1 endpoint (`u_state_b` `wdata_in[31]`) |
| hold, FF | -3.7 ps, 1 endpoint (scan input of a new flop) |
| cells added, removed, resized; nets rerouted | 2,925, 1,114, 327; 14,252 |
| placed cells, utilization, SLVT | 64,695, 61.9%, 2.7% |
| clock-pin slew, port skew | 52.8 ps, 24.0 ps (sign-off `clocks` passes) |
| own clock check | 567.5 ps at SS (the padded write clock); fails |
| scan flush, reset, coverage, mutants | 16 of 16; no X; 99.8% and 99.4%; 100% and 90% of control |

Run 13 (runs/13_eco_guard.rst) kept both hold repairs off nets within 60 ps (estimates) and
40 ps (extracted) of missing setup, gave the new flops' scan inputs hold cells to a 35 ps
target, and timed the repair round's own nets on placement estimates instead of wire load
models:

| ECO figure, run 13 call 2 (`make eco-signoff`, 8568524) | measured |
|---|---|
| sign-off | FAIL, 19 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, power, ir (netlist unreadable), parasitics (120 nets), electrical (slew at 5 pins) |
| setup, SS | +9.1 ps (sign-off `slack` passes) |
| hold, FF | +7.8 ps |
| cells added, removed, resized; nets rerouted (ECO report) | 3,046, 1,114, 276; 13,389 |
| placed cells, utilization | 64,816, 62.0% |
| clock-pin slew, port skew | 58.8 ps, 23.7 ps (sign-off `clocks` passes) |
| own clock check | 570.0 ps at SS (the padded write clocks); fails |
| slew | 346.9 ps at SS at 5 pins of one frozen flop's net (limit 320) |

| ECO figure, run 13 call 3 (`make eco-signoff`, f60ee57, from the repair round) | measured |
|---|---|
| sign-off | FAIL, 27 passed; failed electrical (slew 349.4 ps at the same 5 pins) and clocks (clock-pin slew 70.9 ps at TT at 13 new flops, limit 60); equiv, frozen, parasitics, structure, crossings, slack and power pass (runs/13_eco_guard.rst) |
| setup, SS; hold, FF (ECO report) | +11.0 ps; +7.3 ps |
| cells added, removed, resized; nets rerouted (ECO report) | 3,048, 1,114, 249; 13,384 |

Run 14 (runs/14_eco_leaves.rst) judges, at the start of the repair round and on the extracted
wires, the clock leaves that took new flops (three leaves, 54.8 to 86.1 ps at SS, split onto
new leaf buffers at the tree's depth) and the nets of frozen drivers over the slew margin (11
nets, a buffer at the driver):

| ECO figure, run 14 call 2 (`make eco-signoff`, 1f20050, from the repair round) | measured |
|---|---|
| sign-off | PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record |
| setup, SS; hold, FF (sign-off `slack`) | +11.7 ps; +7.7 ps |
| worst slew, SS | 307.9 ps (limit 320), 0 pins over |
| clock-pin slew, TT; port skew, SS | 52.8 ps (limit 60); 30.2 ps (limit 62.5) |
| cells added, removed, resized, moved; nets rerouted (ECO report) | 3,039, 1,114, 236, 0; 13,369 (sign-off `frozen`: 14,460) |
| placed cells, utilization, SLVT | 64,809, 62.0%, 2.5% |
| power at TT (`test=workload`), static drop | 95.5 mW, 1.70% (estimates on the typical-only macro models) |
| scan flush, reset | 16 of 16 chains on the ECO netlist; no control output X or Z |
| coverage, mutants | 99.8% and 99.4%; 100% and 90% of control (80% by the design's own bench) |
| own clock check | 569.7 ps at SS (the padded write clocks; latest flop 463.9 ps); fails, listed |

## Open

- Clock insertion: 450.9 ps at SS and 305.9 ps at FF against 300 (late arrival of the
  latest pin, run 15; signoff/pending, clock_insertion). Three designs missed: the stock tree
  (run 07), the trunk, spine and taps (runs 08 to 11), and a straight trunk with feeds and
  taps cut by sink count (run 11, not adopted, 489.0 ps against 472.4 at global route). The
  trunk from the west pin to the east end costs about 240 ps, and the builder puts two or
  three levels below every tap or gate.
- Late change: `eudora_sch_eco` gives SIGNOFF PASS (run 14 call 2, 1f20050). Its own clock
  check reads 569.7 ps at SS, since the pads delay the die-state macros' write clocks on
  purpose (useful skew, estimate on the typical-only macro views); its latest flop is at
  463.9 ps, against 452.1 ps for run 11's frozen database, from which it was built.
- One clean call for both designs: run 15's clean call of 4cc2b91 signed off the frozen
  design, but the late change's repair round stopped in its detailed route on this frozen
  database (which differs from run 11's, since the repair stage does not repeat exactly). The
  router ripped up a frozen net in its way, the scan-enable net of
  `u_dispatch/credit_count[45]_reg`, a flop with no pin on a rerouted net and no changed cell
  within 2 um, and found no usable access point for its pin (DRT-1231). The route's retry in
  the same session, written for that error in run 12 and never needed before, ended with
  5,745 violations that stopped falling after its 7th iteration. The likely cause, inferred
  and not traced, is that a retry after a router error keeps the failed attempt's state; why
  the pin had no usable access inside the worker was not traced either. A probe wrote the
  database just before the route and ran the same route in a new session with that net
  rerouted from the start: no DRT-1231, 0 violations after 10 iterations (run 15, section
  Late change). The stage does not yet retry so; the change is not written. So the late
  change has no ECO layout from a clean call; its sign-off stands from run 14 (on run 11's
  frozen database), and runs/signoff.csv holds run 15's `eudora_sch` rows and run 14 call 2's
  `eudora_sch_eco` rows.
- Mutants at a release count the design's own bench alone: 15 of 20 control mutants for the
  frozen design (75%, bar 70%, run 13) and 16 of 20 for the ECO (80%, run 14); the
  parked-order survivors are caught only by `test=release_worst`, which runs as a second
  bench.
- No document gives the chip's bump positions. The IR figures rest on an assumed array.

## Release 1.0

Both configurations give SIGNOFF PASS and pass `signoff run --release`:

| configuration | sign-off | `--release` | from |
|---|---|---|---|
| `eudora_sch` (frozen), run 15 layout | `SIGNOFF PASS eudora_sch: 28 passed` (run 15, clean call of 4cc2b91) | `SIGNOFF PASS eudora_sch: 29 passed` (run 15 call 2, 8308a4d on run 15's build, 16 minutes at `-j 12`) | runs/15_clean_signoff.rst |
| `eudora_sch` (frozen), run 11 layout | `SIGNOFF PASS eudora_sch: 28 passed` (run 11, clean call of 452ae7d) | `SIGNOFF PASS eudora_sch: 29 passed` (run 13 call 1, 8568524 on run 11's build) | runs/11_clean_call.rst, runs/13_eco_guard.rst |
| `eudora_sch_eco` (late change), from run 11's frozen layout | `SIGNOFF PASS eudora_sch_eco: 29 passed` (run 14 call 2, 1f20050) | `SIGNOFF PASS eudora_sch_eco: 30 passed` (run 14 call 4, a865bda on call 2's build) | runs/14_eco_leaves.rst |

The two frozen layouts come from the same committed flow and RTL; the repair stage does not
repeat exactly, so they differ in detail (setup +12.3 ps in run 15, +7.9 ps in run 11). The
late change's layout was built from run 11's, so a release that hands over the frozen block
together with its ECO pairs run 11's frozen layout with run 14's ECO; run 15's clean call
could not build the ECO from its own frozen layout (Open, above).

The targets against the measured results stand in Targets and results above, for the frozen
design (run 15) and for the ECO (run 14). At a release, mutants count the design's own bench
alone: 15 of 20 control mutants for the frozen design (runs 13 and 15) and 16 of 20 for the
ECO (bar 70%).

The release is not a sign-off of the block as a whole: the own clock check fails on insertion
(450.9 ps at SS against 300 ps for the frozen design, listed in signoff/pending), and `make
signoff` has not built and signed off both designs in one clean call (Open, above).

The integration notes (doc/integration.rst) give the pins, port budgets, clocks, resets, test
modes, grid and views. `make views` ran as a whole in run 14 (call 3, 194 s): the frozen
design's views, written from run 11's final database, were up to date, and the ECO's were
written from run 14 call 2's layout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `eudora_sch` |
| `macros/` | simulation models of the three SRAM macros with their LEF pins |
| `tb/` | the self-checking top-level bench, its runs in `design.json` |
| `model/`, `tests/` | the Python reference model and its tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD Tcl and OpenDB Python stages under make, settings in `flow/config/` |
| `scripts/` | own checks that sign-off does not make |
| `signoff/` | sign-off configuration, the specification's limits and pending items |
| `doc/` | specification, interface, design review, verification, integration notes |
| `eco/` | the late change as patches, and its ECO flow (`eco/flow/`) |
| `runs/` | run table and records |

## Tools

The project needs the `signoff` command (sign-off 1.6d), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest and python-sat (the ECO's cone proofs), and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Only `signoff` gives a sign-off
verdict, and only SIGNOFF PASS counts as signed off. The project's own checks
(doc/verification.rst) cover only what sign-off does not measure.

## Commands

- `make ci` is the test command. It runs the model's tests, `signoff run --only
  lock,design,bench,coverage,mutants`, the four-state reset check and every own check on its
  bad input, the flow through global placement with its checks (unconstrained endpoints,
  constraints that match nothing, illegal macros, unconnected supplies), then detailed
  placement, the floorplan check with its failing case, and `signoff run --early` on the
  placed database, and the same function checks on the late change's patched copy (`make
  eco-function`). `.ci/run` installs what it needs and calls it (about 15 minutes).
- `make signoff` builds the design from a clean checkout to GDS in `build/flow/` (in run 15,
  1 hour 52 minutes on 12 threads to the end of the frozen design's sign-off and own checks,
  alone on the machine; run 11: 2 hours 4 minutes with other runs beside it), runs the whole `signoff run --record`, the own checks on the final
  database, the scan flush on the final netlist and every bad input, and then the late change
  (`make eco-signoff`): the ECO layout from the frozen final database in `build/eco/flow/`,
  `signoff run signoff/eudora_sch_eco.toml --record`, the reset check on the patched RTL, the
  layout and clock checks and the scan flush on the ECO netlist. It runs outside CI and fails
  if any step fails.
- `make views` writes the hand-off views (GDS, netlist, LEF, Liberty and SPEF at SS, TT and
  FF, SDC per mode) to `build/views/eudora_sch`, and then those of the ECO layout to
  `build/views/eudora_sch_eco` (doc/integration.rst, section Hand-off views).
- `make flow-place`, `flow-cts`, `flow-repair`, `flow-global-route`, `flow-route` and
  `flow-final` stop after a stage. Each stage reruns only when the content of its inputs
  changes.
- `build/` is a work folder and is not committed.

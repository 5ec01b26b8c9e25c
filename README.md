# Eudora-SCH

Eudora-SCH is the command scheduler of an enterprise SSD controller with 16 flash channels of
8 dies. It predicts each command's completion from per-die latency tables and die state, keeps
the commands in a 1,023-node min-heap on their deadlines, and dispatches the earliest deadline
first under per-channel credits, with a miss warning when the prediction at dispatch passes the
deadline. It is one flat ASAP7 block, `eudora_sch`, at 800 MHz, with 18 SRAM macros and about
63,000 placed cells.

![routed layout, runs 15 and 17](runs/15_clean_signoff.png)

**Status: one clean call of `make signoff` (run 17, commit ecd74b4) built the frozen design and,
from its final database, the late change, both to GDS, with no stage run by hand. The frozen
design gives `SIGNOFF PASS eudora_sch: 28 passed`. The late change gives `SIGNOFF FAIL
eudora_sch_eco (not signed off): 28 passed; failed: slack`: setup -3.0 ps at SS and hold
-0.087 ps at FF, one endpoint each, listed in signoff/pending (with the row in, a sign-off run on
that build ends `SIGNOFF OPEN eudora_sch_eco: 29 passed; open: slack`). The block is not signed off as a whole: the own clock check fails on insertion
(450.9 ps at SS against 300 ps, listed after three clock designs), and the late change has
its two listed slack misses.** The frozen figures below come from run 17
(runs/17_clean_both.rst): a fresh clone of commit ecd74b4 with an empty build folder, `make
signoff THREADS=12 FLOW_THREADS=12`, 4 hours 0 minutes for both designs, the frozen half
(sign-off, own checks and scan flush) in 2 hours 2 minutes. It repeated run 15's frozen
layout to the last digit reported, so its frozen figures are run 15's. The late change's
repair round now routes in sessions of its own (run 16): the first session stopped on
DRT-1231 as in run 15, and the second, with that pin's net routed from the start, reached 0
violations. Both slack misses were traced to the clock tree of the ECO (Open, below). The
late change's last SIGNOFF PASS is run 14 (runs/14_eco_leaves.rst): `make eco-signoff` at
commit 1f20050 from run 11's frozen database (setup +11.7 ps at SS, hold +7.7 ps at FF), and
`signoff run --release` on that build at commit a865bda ended `SIGNOFF PASS eudora_sch_eco: 30
passed`.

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

Frozen design, run 17 (one clean call of ecd74b4), whose figures equal run 15's (one clean call
of 4cc2b91) to the last digit reported, unless marked; the table names run 15.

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

Run 16 (runs/16_eco_route_sessions.rst) moved the repair round's detailed route into sessions
of its own, with a retry after DRT-1231 from the database written before the route, and took
two further measures from the paths that its first layout missed on run 15's frozen database
(setup -27.8 ps through a hold cell of the patch stage, slew 351.9 ps at 10 pins): hold
cells of the patch stage on setup paths come out, and LVT drivers of nets over the slew
margin take their SLVT twin. Run 17, the clean call of that commit:

| ECO figure, run 17 (one clean `make signoff`, ecd74b4) | measured |
|---|---|
| sign-off | FAIL, 28 passed; failed: slack (listed in signoff/pending) |
| setup, SS | -3.0 ps, 1 endpoint (`u_update.write_word[32]_reg` to `u_state_b` `wdata_in[31]`) |
| hold, FF | -0.087 ps, 1 endpoint (`scan_in[0]` to `u_output_queue.data[0][401]_reg/SI`) |
| route sessions | 1: DRT-1231 at `u_dispatch/credit_count[45]_reg/SE`; 2: 0 violations after 14 iterations, 31.5 minutes, peak 27.4 GB |
| cells added, removed, resized, moved; nets rerouted (ECO report) | 3,015, 1,114, 234, 0; 13,452 (sign-off `frozen`: 14,545) |
| placed cells, utilization, SLVT | 64,785, 62.0%, 2.4% |
| worst slew, clock-pin slew TT, port skew SS | under 320 ps (electrical passes), 53.0 ps, 49.2 ps (sign-off `clocks` passes) |
| power at TT, static drop | 95.5 mW, 1.70% (estimates on the typical-only macro models) |
| scan flush, reset, coverage, mutants | 16 of 16; no X; 99.8% and 99.4%; 100% and 90% of control |
| own clock check | 569.0 ps at SS (the padded write clocks); fails, listed |

## Open

- Clock insertion: 450.9 ps at SS and 305.9 ps at FF against 300 (late arrival of the
  latest pin, run 15; signoff/pending, clock_insertion). Three designs missed: the stock tree
  (run 07), the trunk, spine and taps (runs 08 to 11), and a straight trunk with feeds and
  taps cut by sink count (run 11, not adopted, 489.0 ps against 472.4 at global route). The
  trunk from the west pin to the east end costs about 240 ps, and the builder puts two or
  three levels below every tap or gate.
- Late change: the clean call of ecd74b4 (run 17) built the ECO from the frozen layout that
  `make` gives at 12 threads (run 15's, again) and its sign-off fails on slack alone, listed in
  signoff/pending (`eudora_sch_eco:slack`): setup -3.0 ps at SS from
  `u_update.write_word[32]_reg` into `u_state_b` `wdata_in[31]`, and hold -0.087 ps at FF from
  `scan_in[0]` into `u_output_queue.data[0][401]_reg/SI`. Both come from the ECO's clock
  loads on the frozen tree (run 17, section Cause of both misses). The repair round's leaf
  split put its new leaf buffers at the centres of their flops, up to 35 um from the feeding
  net's driver; the feeding nets' wire went from 72.8 to 130.5 um and from 69.7 to 151.5 um,
  and their other leaves came 4 to 11 ps later at SS, among them the leaf of that port
  register (its leaf buffer's stage, input wire included, 25.5 ps at FF in the frozen layout
  and 64.2 ps in the ECO). Ten new flops stand on the predictor's level-1 clock net, which feeds the leaf of
  `write_word[32]`, whose clock came 21.8 ps later. Run 18 (`make eco-signoff` of 3e351e5 on
  a copy of run 17's build, not a clean call) put new leaf buffers beside the leaves they
  relieve and took the new flops off that net: slack passed (setup +0.7 ps, hold +6.3 ps),
  and 362.6 ps of slew at 11 pins of a new flop's net took the misses' place, since the hold
  guard refused that flop's SLVT swap. The measure was taken back out (b6a07f5), so the head
  builds what run 17 measured; it needs a buffer for such a net as well, and then a clean
  call. From run 11's frozen layout the ECO gave
  SIGNOFF PASS (run 14). Its own clock check reads 569.0 ps at SS, since the pads delay the
  die-state macros' write clocks on purpose (useful skew, estimate on the typical-only macro
  views).
- One clean call for both designs: run 17 built both to GDS from a clean checkout (4 hours);
  the ECO's detailed route needs its second session after DRT-1231 at the scan-enable pin of
  `u_dispatch/credit_count[45]_reg`, a frozen flop whose net the router rips up (why the pin
  has no usable access inside the worker was not traced). runs/signoff.csv holds run 17's
  rows for both designs (the frozen rows equal run 15's).
- Mutants at a release count the design's own bench alone: 15 of 20 control mutants for the
  frozen design (75%, bar 70%, run 13) and 16 of 20 for the ECO (80%, run 14); the
  parked-order survivors are caught only by `test=release_worst`, which runs as a second
  bench.
- No document gives the chip's bump positions. The IR figures rest on an assumed array.

## Release 1.0

Both configurations have given SIGNOFF PASS and passed `signoff run --release`, the late
change on run 11's frozen layout only:

| configuration | sign-off | `--release` | from |
|---|---|---|---|
| `eudora_sch` (frozen), run 15 layout | `SIGNOFF PASS eudora_sch: 28 passed` (run 15, clean call of 4cc2b91; run 17, clean call of ecd74b4, the same layout) | `SIGNOFF PASS eudora_sch: 29 passed` (run 15 call 2, 8308a4d on run 15's build, 16 minutes at `-j 12`) | runs/15_clean_signoff.rst |
| `eudora_sch` (frozen), run 11 layout | `SIGNOFF PASS eudora_sch: 28 passed` (run 11, clean call of 452ae7d) | `SIGNOFF PASS eudora_sch: 29 passed` (run 13 call 1, 8568524 on run 11's build) | runs/11_clean_call.rst, runs/13_eco_guard.rst |
| `eudora_sch_eco` (late change), from run 11's frozen layout | `SIGNOFF PASS eudora_sch_eco: 29 passed` (run 14 call 2, 1f20050) | `SIGNOFF PASS eudora_sch_eco: 30 passed` (run 14 call 4, a865bda on call 2's build) | runs/14_eco_leaves.rst |
| `eudora_sch_eco` (late change), from run 15's frozen layout | `SIGNOFF FAIL eudora_sch_eco: 28 passed; failed: slack` (run 17, clean call of ecd74b4), setup -3.0 ps and hold -0.087 ps, listed | not run (nothing may be open at a release) | runs/17_clean_both.rst |

The two frozen layouts come from the same committed flow and RTL; the repair stage does not
repeat exactly, so they differ in detail (setup +12.3 ps in runs 15 and 17, +7.9 ps in run
11). At 12 threads `make signoff` gave run 15's layout twice (runs 15 and 17). The late
change's passing layout was built from run 11's, so a release that hands over the frozen
block together with its ECO pairs run 11's frozen layout with run 14's ECO; from run 15's
frozen layout, which `make signoff` now gives, the ECO misses slack by the two listed
amounts (Open, above).

The targets against the measured results stand in Targets and results above, for the frozen
design (runs 15 and 17) and for the ECO (runs 14 and 17). At a release, mutants count the
design's own bench alone: 15 of 20 control mutants for the frozen design (runs 13 and 15)
and 16 of 20 for the ECO (bar 70%).

The release is not a sign-off of the block as a whole: the own clock check fails on insertion
(450.9 ps at SS against 300 ps for the frozen design, listed in signoff/pending), and the ECO
that one clean call of `make signoff` builds has two listed slack misses.

The integration notes (doc/integration.rst) give the pins, port budgets, clocks, resets, test
modes, grid and views. `make views` ran as a whole on run 17's build (380 s, exit 0): both
designs' views, written from run 17's final databases.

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
- `make signoff` builds the design from a clean checkout to GDS in `build/flow/`, runs the
  whole `signoff run --record`, the own checks on the final database, the scan flush on the
  final netlist and every bad input, and then the late change (`make eco-signoff`): the ECO
  layout from the frozen final database in `build/eco/flow/`, its repair round's detailed
  route in sessions of its own (a session that stops on DRT-1231 names the pins' nets, and
  the next reroutes them from the start, up to three), `signoff run
  signoff/eudora_sch_eco.toml --record`, the reset check on the patched RTL, the layout and
  clock checks and the scan flush on the ECO netlist. It runs outside CI and fails if any
  step fails. Run 17 (12 threads, alone on the machine) took 4 hours 0 minutes, 2 hours 2
  minutes of it for the frozen design; a detailed route peaks at about 27 GB.
- `make views` writes the hand-off views (GDS, netlist, LEF, Liberty and SPEF at SS, TT and
  FF, SDC per mode) to `build/views/eudora_sch`, and then those of the ECO layout to
  `build/views/eudora_sch_eco` (doc/integration.rst, section Hand-off views).
- `make flow-place`, `flow-cts`, `flow-repair`, `flow-global-route`, `flow-route` and
  `flow-final` stop after a stage. Each stage reruns only when the content of its inputs
  changes.
- `build/` is a work folder and is not committed.

# Eudora-SCH

Eudora-SCH is the command scheduler of an enterprise SSD controller with 16 flash channels of
8 dies. It predicts each command's completion from per-die latency tables and die state, keeps
the commands in a 1,023-node min-heap on their deadlines, and dispatches the earliest deadline
first under per-channel credits, with a miss warning when the prediction at dispatch passes the
deadline. It is one flat ASAP7 block, `eudora_sch`, at 800 MHz, with 18 SRAM macros and about
63,000 placed cells.

![routed layout, run 09](runs/09_one_call.png)

**Status: not signed off.** The figures below come from run 09 (runs/09_one_call.rst): one
clean `make signoff` of commit a7a3c43 in a fresh clone, which built the frozen design to GDS
in one call and ended `SIGNOFF FAIL eudora_sch (not signed off): 25 passed; failed: drc,
electrical; open: gatesim`. drc finds 24 markers of M8.L.1 at the macro pins' M8 straps, and
four loads of one net are up to 4 ps over the 320 ps slew limit at SS. The gate-level miss on
the synthesized netlist is listed in signoff/pending. The late change's ECO stage stopped in
the same call, and `eudora_sch_eco` has no layout and no sign-off.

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

Frozen design, run 09 (commit a7a3c43) unless marked.

| target | limit | measured | from |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.25 ns, WNS >= 0 | +8.1 ps routed and extracted (sign-off `slack` passes) | run 09 |
| fabric clock | 2.5 ns | met (sign-off `slack`) | run 09 |
| hold, every corner, 8 ps | >= 0 | +7.5 ps at FF (sign-off `slack` passes) | run 09 |
| sustained rate | <= 4.0 cycles per insert and per dispatch | 4.0 and 4.0 (8,000 cycles, 2,000 each) | bench `test=workload`, run 09 |
| accept to eligible, pop to dispatch | 5 and 6 cycles | accept to `disp_valid` at most 10 cycles at the ports (bound 12); RTL assertions for each | bench `test=latency`, run 09 |
| parked order | earliest deadline leaves first on a credit | `test=parked_deadline`, `release_worst`, `random_starved` pass | sign-off `bench`, run 09 |
| SLVT share | <= 32% of cells | 1.8% | `check_layout_figures.py`, run 09 |
| starting utilization | 52% | 52.0% at the floorplan, 61.1% final | run 09 |
| size | about 50,000 cells | 62,882 placed cells and 3,987 taps (56,316 synthesized) | run 09 |
| clock insertion | under 300 ps | 396.1 ps at SS (latest pin), 269.0 ps at FF; run 07's stock tree 417.5 ps | `check_clock_spread.py`, run 09, open |
| port registers | within 30 ps of the mean | 17.5 ps (flow), 29.1 ps port skew at sign-off, which passes | run 09 |
| clock-pin slew | 60 ps at TT | 52.7 ps (run 07: 65.2) | sign-off `clocks`, run 09 |
| hold buffers | | 311 (256 at repair, 55 at global route; run 07: 2,909) | flow logs, run 09 |
| static IR drop | <= 2% per rail | 1.70% at sign-off at the assumed bump sources (94.9 mW, 81.7 mW of it macros); flow estimate 1.86% | run 09 |
| routing, antennas | clean, signals M1-M7 | 0 router markers; the kit has no antenna rules | run 09 |
| LVS | clean | clean | run 09 |
| DRC | clean | 24 markers of M8.L.1 in the 70 windows checked | run 09, open |
| electrical | every limit | slew 324.1 ps at 4 pins against 320 at SS | run 09, open |
| scan | 16 chains, flushed | 15 of 649-650 flops on `clk`, 1 of 99 on `hclk`; all 16 shift on the final netlist | `scan_flush.py`, run 09 |
| reset | no control output unknown after reset | none (four-state Icarus) | `check_reset_x.py`, run 09 |
| coverage | 90% of lines and branches | 99.8% and 99.4% | sign-off, run 09 |
| mutants | 26 of 30, 14 of 20 | 100% and 90% of control | sign-off draw, run 09 |
| gate-level simulation | every run on both netlists | 23 of 24; `test=reset,seed=6` misses on the synthesized netlist only | sign-off `gatesim`, run 09, listed |

Late change (`eudora_sch_eco`): the patched specification, model, RTL and bench pass lock,
design, bench, coverage (99.8% and 99.4%) and mutants (100% and 80% of control) in CI (`make
eco-function`). No ECO layout exists, so none of its layout targets is measured.

## Open

- drc: the 20 nm overhang of the M8 straps over the macro pins (run 08's 100 nm shorted two
  abutting macros) leaves 24 M8.L.1 slivers. The strap ends need to follow the landings of
  their via stacks and stop short of a neighbour's strap.
- electrical: the ECO stage now repairs slew on the extracted database (commit 096dadc). A
  copy of run 09's build, resumed at that commit from the ECO stage (not a clean call), added
  two buffers and rerouted three nets with setup and hold unchanged, and electrical passed.
  Its sign-off failed routing on one M3 corner-spacing marker between a rerouted net and a
  neighbour that the ECO route held as a special net, whose spacing the router does not
  check the same way (runs/09_one_call.rst).
- gatesim on the synthesized netlist (signoff/pending): cause not found.
- Clock insertion: 396 ps against 300 (signoff/pending, clock_insertion). The designed trunk
  and spine bring the clock to the taps in 221 ps, and three levels of the builder's tree
  below each tap of about 1,200 sinks add 129 ps.
- Late change: the cone copy is the open part. With the ECO synthesis keeping the frozen word
  widths (e1de09d), the registers match, but the copy still takes 5,500 cells of the patched
  netlist for a change of about 150 flops, and was at -156 ps after repair on run 08's
  database. `eudora_sch_eco` is not signed off, and its views cannot be built.
- No document gives the chip's bump positions. The IR figures rest on an assumed array.

## Release 1.0

Not released. Release 1.0 is the state of commit a7a3c43 and later, with the figures of run
09 above. Neither configuration is signed off: `eudora_sch` ends SIGNOFF FAIL on drc and
electrical with gatesim open, and `eudora_sch_eco` has no layout. `signoff run --release`
was therefore run on neither. The integration notes (doc/integration.rst) give the pins,
port budgets, clocks, resets, test modes, grid and views, and `make views` writes the
frozen design's views from its final database (run on run 09's build: GDS, netlist, LEF,
Liberty and SPEF at SS, TT and FF, SDC for both modes, in 3 minutes).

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
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7 platform of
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
- `make signoff` builds the design from a clean checkout to GDS in `build/flow/` (about 100
  minutes on 12 threads), runs the whole `signoff run --record`, the own checks on the final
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

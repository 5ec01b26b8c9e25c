# Eudora-SCH

Eudora-SCH is the command scheduler of an enterprise SSD controller with 16 flash channels of
8 dies. It predicts each command's completion from per-die latency tables and die state, keeps
the commands in a 1,023-node min-heap on their deadlines, and dispatches the earliest deadline
first under per-channel credits, with a miss warning when the prediction at dispatch passes the
deadline. It is one flat ASAP7 block, `eudora_sch`, at 800 MHz, with 18 SRAM macros and about
56,000 placed cells.

![routed layout, run 07](runs/07_freeze.png)

**Status: not signed off.** The layout figures below still come from run 07 (RTL 0b666da,
sign-off configuration e34853d; runs/07_freeze.rst). Since then the parked-order change
(RTL 6711cc1), the designed clock tree, the scan re-stitch by clock leaf, the ECO stage with cell
insertion, the M8 strap fix and the late change's patches have landed, but no whole sign-off
has run on a layout built from them. A clean `make signoff` of d11a2e2 routed the new design
with 0 router markers (global route: setup +0.7 ps, hold +13.7 ps, no overflow; 256 hold cells
at repair and 55 at global route, against 2,909 in run 07), and was stopped twice: once by the
machine running out of memory during detailed routing, and once in the ECO stage (commit
8653172), whose check wants a marker report that a run with nothing to mend does not write.
That run was resumed by hand after each stop, so it is not the one clean call that closure asks
for.

Function checks measured on the current RTL and bench (CI on a clean clone of 1d7e237 and
later, `make ci`, 18 minutes): bench 12 runs and the two parked-order runs pass, coverage
99.8% of lines and 99.4% of branches, mutants 30 of 30 and 18 of 20 (build/signoff
lead_function2 and mut8_mutants runs, commit d11a2e2). The late change's patched copy passes
the same checks (coverage 99.8% and 99.4%, mutants 100% and 80% of control).

## RTL freeze and outline

The RTL is frozen. The outline that the 52% starting utilization and the 4:1 ratio give for
the frozen netlist (6,390.4 um2 of cells, 9,129.1 um2 of macros) is fixed in
flow/config/outline.tcl and held by goals in signoff/eudora_sch.toml:

| | width (um) | height (um) | area (um2) |
|---|---|---|---|
| core | 345.6 | 86.4 | 29,859.8 |
| die | 349.92 | 90.72 | 31,744.7 |

Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.25 ns, WNS >= 0 | +7.4 ps routed and extracted (sign-off `slack` passes) | run 07 |
| fabric clock | 2.5 ns | met (sign-off `slack`) | run 07 |
| hold, every corner, 8 ps | >= 0 | +0.5 ps at FF after the ECO (sign-off `slack` passes) | run 07 |
| sustained rate | <= 4.0 cycles per insert and per dispatch | 4.0 and 4.0 (8,000 cycles, 2,000 each) | bench `test=workload`, run 07 |
| accept to eligible, pop to dispatch | 5 and 6 cycles | accept to `disp_valid` at most 10 cycles at the ports (bound 12); RTL assertions for each | bench `test=latency`, run 07 |
| SLVT share | <= 32% of cells | 1.5% | `check_layout_figures.py`, run 07 |
| starting utilization | 52% | 52.0% at the floorplan, 57.6% final | run 07 |
| outline | 4:1 strip | 345.6 x 86.4 um core, fixed | run 07 |
| size | about 50,000 cells | 55,726 placed cells (2,909 hold and 399 port buffers among them) and 3,987 taps | run 07 |
| clock insertion | under 300 ps | 418 ps at SS, 284 ps at FF (latest pin); mean 390 ps at SS | run 07, open |
| port registers | within 30 ps of the mean | 27.2 ps (flow), 44.5 ps port skew at sign-off, which passes | run 07 |
| static IR drop | <= 2% per rail | 1.70% at sign-off, at the assumed bump sources, with each macro at its Liberty power plus the locked power (81.7 mW of 92.6 mW); flow estimate 1.65% | run 07 |
| routing, antennas | clean, signals M1-M7 | 0 router markers; the kit has no antenna rules | run 07 |
| DRC, LVS | clean | LVS clean; DRC 40 markers of M8.L.1 (a via-stack landing 7 nm past an M8 strap at the macro pins) in the 70 windows checked, listed; all else clean | run 07 |
| scan | 16 chains, flushed | 15 of 564-565 flops on `clk`, 1 of 99 on `hclk`; all 16 shift on the final netlist | `scan_flush.py`, run 07 |
| reset | no control output unknown after reset | none (four-state Icarus) | `check_reset_x.py`, run 07 |
| coverage | 90% of lines and branches | 99.8% and 99.4% (sign-off, all runs) | CI of d11a2e2 |
| mutants | 26 of 30, 14 of 20 | 30 of 30 and 18 of 20 (sign-off draw) | CI of d11a2e2 |

## Open

- No whole sign-off on a layout of the current RTL. Run 07's sign-off (22 checks passed, drc
  M8.L.1 listed) is on the RTL before the parked-order change. The next work is one clean
  `make signoff` of the current commit, after the ECO check stops requiring a marker report
  when nothing is rerouted.
- Parked order: each channel records the earliest command parked since its list was last
  empty, and its first release takes it; later releases keep pop order until the list is
  empty (interface, Order). An exact earliest at every release needs a list search on each
  release, which the review of the change showed breaks the sustained rate (doc/design_review.rst,
  PO-1). The record costs 1,267 flops and about 17% of the synthesized cell area.
- Clock insertion: the designed tree measured 460 ps at SS at placement estimates (run 07's
  stock tree 502 ps on the same measure) against the plan's 300 ps; the west pin sets a floor
  we estimate at 330 to 350 ps (doc/spec_physical.rst). Listed as clock_insertion.
- Late change: specification, model, RTL and bench are patches in eco/, and their function
  checks pass in CI. The ECO layout by cone copy (eco/flow) ran once on run 07's database and
  is not usable yet (eco/flow/README.rst). eudora_sch_eco is not signed off, the views were
  built only from run 07's database, and doc/integration.rst and the release section are not
  written.
- No document gives the chip's bump positions. The IR figures rest on an assumed array.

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
| `doc/` | specification, interface, design review, verification |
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
  placed database. `.ci/run` installs what it needs and calls it (about 10 minutes).
- `make signoff` builds the design from a clean checkout to GDS in `build/flow/` (about 80
  minutes on 8 threads), runs the whole `signoff run --record`, the own checks on the final
  database, the scan flush on the final netlist and every bad input, and prints where each
  result is. It runs outside CI.
- `make flow-place`, `flow-cts`, `flow-repair`, `flow-global-route`, `flow-route` and
  `flow-final` stop after a stage. Each stage reruns only when the content of its inputs
  changes.
- `build/` is a work folder and is not committed.

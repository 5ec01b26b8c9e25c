# Eudora-SCH

Eudora-SCH is the command scheduler of an enterprise SSD controller with 16 flash channels of
8 dies. It predicts each command's completion from per-die latency tables and die state, keeps
the commands in a 1,023-node min-heap on their deadlines, and dispatches the earliest deadline
first under per-channel credits, with a miss warning when the prediction at dispatch passes the
deadline. It is one flat ASAP7 block, `eudora_sch`, at 800 MHz, with 18 SRAM macros and about
52,000 placed cells.

![placed layout, run 02](runs/02_heap5.png)

**Status: not signed off.** The RTL, the bench and the flow through detailed placement exist
and run. Placed timing misses the 800 MHz target, and clock tree, routing, GDS and the whole
sign-off run have not been done yet. RTL freeze has not been declared, so the outline still
follows the netlist. The figures below come from the RTL of commit 0e8960b and the flow of
commit ca0f187 (runs/02_heap5.rst) unless the row says otherwise.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.25 ns, WNS >= 0 | WNS -255 ps placed, ideal clocks (goal at placement -62 ps) | run 02 |
| fabric clock | 2.5 ns | no `hclk` path among the failing ones | run 02 |
| hold, FF, 8 ps | >= 0 | -22 ps before the tree (not repaired yet) | run 02 |
| sustained rate | <= 4.0 cycles per insert and per dispatch | 4.0 and 4.0 (8,000 cycles, 2,000 each) | bench `test=workload` |
| accept to eligible, pop to dispatch | 5 and 6 cycles | accept to `disp_valid` at most 10 cycles at the ports (bound 12); RTL assertions for each | bench `test=latency` |
| SLVT share | <= 32% of cells | 1.4% | run 02 |
| starting utilization | 52% | 52.0% at the floorplan, 55.7% placed | run 02 |
| outline | 4:1 strip | 345.6 x 86.4 um core | run 02 |
| size | about 50,000 cells | 51,915 placed cells and 3,987 taps | run 02 |
| pin edges, layers, macro rows | requirements' floorplan | `scripts/check_floorplan.tcl` passes | run 02 |
| static IR drop | <= 2% per rail | not run | |
| clock insertion and port-register spread | under 300 ps, within 30 ps | not run (no clock tree yet) | |
| DRC, LVS, antennas | clean | not run | |

The bench figures come from `signoff run signoff/eudora_sch.toml --only design,bench` on the
RTL of commit 0e8960b: 11 of its 12 runs pass. The failing run, `test=parked_deadline`, shows
a known limitation and is listed in signoff/pending.

## Open

- Timing at placement: input ports `credit_return` and `disp_ready` reach deep logic (runs/02_heap5.rst).
- Clock tree, scan stitching into 16 chains, routing, fill, GDS and the whole sign-off run.
- A channel's parked commands leave in pop order, so a command accepted later with an earlier
  deadline leaves after them (doc/design_review.rst, SR-5).
- The heap maps to about 20,000 cells against the plan's 17,000.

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
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |

## Tools

The project needs the `signoff` command (sign-off 1.6d), OpenROAD, Yosys with `read_slang`,
Verilator, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Only `signoff` gives a sign-off verdict, and only SIGNOFF PASS
counts as signed off.

## Commands

- `make ci` is the test command. It runs the model's tests, `signoff run --only
  lock,design,bench,mutants`, the flow through global placement with its checks (unconstrained
  endpoints, constraints that match nothing, illegal macros, unconnected supplies), the
  floorplan check with its failing case, and `signoff run --early` on the placed database.
  `.ci/run` installs what it needs and calls it.
- `make flow-place` builds through detailed placement in `build/flow/`. Each stage reruns only
  when the content of its inputs changes.
- `build/` is a work folder and is not committed.

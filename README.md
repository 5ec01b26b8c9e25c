# Eudora-SCH

Eudora-SCH is the command scheduler of an enterprise SSD controller with 16 flash channels of
8 dies. It predicts each command's completion from per-die latency tables and die state, keeps
the commands in a 1,023-node min-heap on their deadlines, and dispatches the earliest deadline
first under per-channel credits, with a miss warning when the prediction at dispatch passes the
deadline. It is one flat ASAP7 block, `eudora_sch`, at 800 MHz, with 18 SRAM macros and about
52,000 placed cells.

![placed layout, run 03: heap orange, intake purple, dispatch green, predictor pink, control yellow, macros grey](runs/03_ports.png)

**Status: not signed off.** The RTL, the bench and the flow through detailed placement exist
and run, and placed timing meets 800 MHz at SS with ideal clocks. Scan chains, a first clock
tree and global route have run (run 05), but timing after the tree, the clock targets and the
static drop are far from met, so detailed routing, GDS and the whole sign-off run have not been
done yet. RTL freeze has not been
declared, so the outline still follows the netlist. The figures below come from the RTL of
commit de63ec0 and the flow of commit ca0f187 (runs/03_ports.rst) unless the row says
otherwise.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| main clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.25 ns, WNS >= 0 | WNS +25 ps placed, ideal clocks (+5 ps with a 20 ps skew allowance) | run 03 |
| fabric clock | 2.5 ns | met at placement (no `hclk` path near the worst) | run 03 |
| hold, FF, 8 ps | >= 0 | -20 ps before the tree (not repaired yet) | run 03 |
| sustained rate | <= 4.0 cycles per insert and per dispatch | 4.0 and 4.0 (8,000 cycles, 2,000 each) | bench `test=workload`, de63ec0 |
| accept to eligible, pop to dispatch | 5 and 6 cycles | accept to `disp_valid` at most 10 cycles at the ports (bound 12); RTL assertions for each | bench `test=latency`, de63ec0 |
| SLVT share | <= 32% of cells | 0.0% | run 03 |
| starting utilization | 52% | 52.0% at the floorplan, 55.4% placed | run 03 |
| outline | 4:1 strip | 345.6 x 86.4 um core | run 03 |
| size | about 50,000 cells | 50,833 placed cells and 3,987 taps | run 03 |
| pin edges, layers, macro rows, scan flops | requirements' floorplan | `scripts/check_floorplan.tcl` passes | run 03 |
| bench mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 with the 11 passing runs; open in CI | run 04 |
| static IR drop | <= 2% per rail | about 11% (estimate: default activity, assumed bumps, global-route database) | run 05 |
| clock insertion and port-register spread | under 300 ps, within 30 ps | 560 ps and 217 ps with the stock tree | run 05 |
| timing after the tree, global route | WNS >= 0, hold >= 0 | -141 ps setup, -142 ps hold (no repair after the tree) | run 05 |
| DRC, LVS, antennas | clean | not run | |

The bench figures come from `signoff run signoff/eudora_sch.toml --only design,bench` on the
RTL of commit de63ec0: 11 of its 12 runs pass. The failing run, `test=parked_deadline`, shows
a known limitation and is listed in signoff/pending.

## Open

- The clock tree: the plan's trunk along the strip is not built, and the stock tree clocks
  the macros about 100 ps after the flops (run 05). Repair after the tree is off.
- The power grid: about 11% static drop at the heap end against 2% (estimate, run 05).
- Detailed routing, fill, GDS, DRC, LVS and the whole sign-off run.
- The mutants check cannot draw in CI while `test=parked_deadline` fails (signoff/pending). Run
  04 drew them without that run. One survivor (the completion skid buffer) still needs a
  better test, and two are argued equivalent by reasoning only.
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
  endpoints, constraints that match nothing, illegal macros, unconnected supplies), then
  detailed placement, the floorplan check with its failing case, and `signoff run --early` on
  the placed database.
  `.ci/run` installs what it needs and calls it.
- `make flow-place` builds through detailed placement in `build/flow/`. Each stage reruns only
  when the content of its inputs changes.
- `build/` is a work folder and is not committed.

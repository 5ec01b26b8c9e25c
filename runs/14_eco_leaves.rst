Run 14: clock leaves and frozen drivers judged on extracted wires
=================================================================

Run 13 call 3 (commit f60ee57) ended ``SIGNOFF FAIL eudora_sch_eco`` on two checks, with
setup and hold met. Both causes were traced on its databases (build folder ``clean_h``) by
loading the routed patch (``5_3_patch``) and the final database with their extractions:

- Clock-pin slew. eco/flow/patch.py joins each new flop to the nearest leaf of its clock with
  room and splits a leaf whose slew its placement estimate puts over 60 ps. The estimate
  read at most 49.0 ps (leaf 42 of the first spine, 12 new flops). On the routed patch the
  same leaves read 86.1 ps (leaf 42), 66.7 ps (leaf 1 of the second spine, 15 new flops) and
  54.8 ps (leaf 48, 15 new flops) at SS. The new program flags sit 20 to 37 um from their
  leaf buffer, for example leaf 1's ``BUFx8`` at (51, 17) um and 13 of its new flops at (61,
  24) to (63, 43) um; the repair round's route left leaf 1 at 70.9 ps at TT.
- Slew at 5 pins. The QN net of ``u_dispatch/judge_lateness[12]_reg`` (an ``SDFHx1``) is on
  the patch's list, since an ECO gate at (63, 42) um is among its loads. On the routed patch
  it carries 23.6 fF of wire and reads 337.9 ps at SS; a placement estimate of the same net
  gives 13.3 fF. The repair round's first slew pass sized the flop up, the restore of frozen
  masters gave it back, and the second slew pass, on its estimate, saw no violation there.
  Ten more nets of frozen drivers were over 272 ps (the limit less the 15% margin) on the
  routed patch.

Changes (commits 8aa7044 and 1f20050, eco/flow/repair_route.tcl; the patch stage is
unchanged and did not run again):

- Clock leaves that took new flops are judged at the start of the repair round on their
  extracted wires, against 60 ps at SS less the 15% margin. On a leaf over it, the new flops
  more than 15 um from the leaf buffer go, in clusters within 15 um of each other, to new
  buffers of the leaf buffer's master at the clusters' centres, fed from the net that feeds
  the leaf buffer, so that they keep the tree's depth. A lone flop stays.
- Each net of a frozen driver on the patch's list whose extracted slew is over 272 ps takes a
  ``BUFx4`` at its driver's pin (``insert_buffer``) before the repair, which may size it.
- Both edits come after ``global_route -start_incremental``. The first try (8aa7044) made
  them before it, and the round stopped: four nets between a frozen driver and its new
  buffer had no guides, since the incremental route had not seen them made.

Calls
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - call
     - commit
     - result
   * - 1
     - 8aa7044
     - ``make eco-signoff THREADS=12 FLOW_THREADS=12`` in ``clean_h`` on run 11's frozen
       build, from the repair round: stopped in the round's route (``ECO: 4 touched nets
       have no guides after the global route``). Exit 2.
   * - 2
     - 1f20050
     - the same: the layout to GDS, ``SIGNOFF PASS eudora_sch_eco: 29 passed; not
       applicable: antenna, rebuilt, levels, faults, record``, 66 minutes from the start of
       the call. The own checks pass except the clock check (insertion, listed). Exit 2,
       from the own clock check.
   * - 3
     - 2e5cd2a
     - ``make views THREADS=4`` (194 s: the frozen views, written earlier from run 11's
       final database, up to date; the ECO's written again from call 2's layout), then ``signoff run signoff/eudora_sch_eco.toml
       --release -j 3`` on call 2's build, 55 minutes: ``SIGNOFF FAIL eudora_sch_eco (not
       signed off): 29 passed; failed: record``. The commit's runs/signoff.csv still held an
       older ECO record (``setup_slack_ns: 0.011731, recorded as -0.022412``), since call 2's
       ``--record`` rows had not been committed. Exit 1.
   * - 4
     - a865bda
     - the same release run with call 2's record committed, ``-j 5``, 33 minutes:
       ``SIGNOFF PASS eudora_sch_eco: 30 passed; not applicable: antenna, rebuilt, levels,
       faults`` (section Release run). Exit 0.
   * - 5
     - a82779b
     - ``make signoff THREADS=12 FLOW_THREADS=12`` in the same folder, one call, every layout
       stage of both designs up to date (not a clean build), 39 minutes: ``SIGNOFF PASS
       eudora_sch: 28 passed`` and ``SIGNOFF PASS eudora_sch_eco: 29 passed``, both with
       ``--record`` (runs/signoff.csv unchanged by it). Own checks of both: scan flush 16 of
       16 chains, no control output X or Z after reset, SLVT share and utilization within
       their bars, every own check rejects its bad case; the clock check fails on insertion
       in both (452.1 ps and 569.7 ps at SS, listed). Exit 2, from the clock checks.

.. image:: 14_eco_leaves.png

The picture is call 2's ECO layout: macros, cells coloured by unit, the clock trunk and
spine; fill left out.

Call 2
------

The repair round (eco/flow/repair_route.tcl):

.. code-block:: text

   Clock leaf clknet_leaf_48_clock_spine_3_0_clock: 54.8 ps extracted; 12 new flops to clknet_eco_leaf_0 (16.9 ps without wire), fed from clknet_2_0__leaf_clock_spine_3_0_clock (33.8 ps)
   Clock leaf clknet_leaf_42_clock_spine_3_0_clock: 86.1 ps extracted; 10 new flops to clknet_eco_leaf_1 (16.3 ps without wire), fed from clknet_2_1__leaf_clock_spine_3_0_clock (38.5 ps)
   Clock leaf clknet_leaf_1_clock_spine_3_1_clock: 66.7 ps extracted; 13 new flops to clknet_eco_leaf_2 (17.3 ps without wire), fed from clknet_2_0__leaf_clock_spine_3_1_clock (39.6 ps)
   Slew buffer on net7518 (driver u_dispatch/judge_lateness\[12\]_reg/QN): 337.9 ps extracted, 69.3 ps estimated after
   Nets of frozen drivers buffered for slew: 11
   ECO scan hold cells: 112
   Hold repair kept off 568 nets on 203 paths under 40.0 ps of setup slack
   After repair, as the resizer estimates: setup 30.8 ps, hold 8.0 ps
   Frozen cells resized in place: 31, given their master back: 19
   ECO repair: 199 cells added, 93 resized, 39 moved; 634 nets to reroute
   ECO route: 2968 nets rerouted (2768 wires destroyed), 0 unrouted, 0 nets and 0 guides held, 0 violations
   Before the swaps, extracted: setup -65.3 ps, hold 7.7 ps
   Vt round 1: 46 paths under 10.0 ps, 282 gates swapped
   Vt round 2: 0 paths under 10.0 ps, 0 gates swapped
   After the swaps, extracted: setup -573.9 ps, hold 7.7 ps

The last line is the worst slack as the Vt swap session read it after its own swaps; its
second round found no path under +10 ps, and the ECO report in a fresh session and sign-off
read +11.7 ps. The cause of that in-session figure was not traced. The second slew pass after
the restore found 4 nets over the margin on its estimate and changed none of them; sign-off
found no pin over the limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 13 call 3 (f60ee57)
     - run 14 call 2 (1f20050)
   * - sign-off
     - FAIL, 27 passed (clocks, electrical)
     - PASS, 29 passed
   * - setup at SS, hold at FF (sign-off ``slack``)
     - +11.0 ps, +7.3 ps
     - +11.7 ps, +7.7 ps
   * - worst slew at SS (limit 320 ps)
     - 349.4 ps at 5 pins over
     - 307.9 ps, ``program_flag[25]`` D; 0 over
   * - clock-pin slew at TT (limit 60 ps)
     - 70.9 ps at 13 pins over
     - 52.8 ps, a heap flop; 0 over
   * - port skew at SS (limit 62.5 ps)
     - not read
     - 30.2 ps (own check: spread 23.3 ps against 30)
   * - cells added, removed, resized, moved (ECO report)
     - 3,048, 1,114, 249, 0
     - 3,039, 1,114, 236, 0
   * - nets rerouted (ECO report; sign-off ``frozen``)
     - 13,384
     - 13,369; 14,460
   * - placed cells, utilization, SLVT share
     - 64,818, 62.0%, 2.5%
     - 64,809, 62.0%, 2.5%
   * - power at TT, ``test=workload``; static drop
     - not read
     - 95.5 mW; 1.70% (VSS), estimates on the typical-only macro models
   * - coverage; mutants
     - 99.8% and 99.4%; 100% and 90% of control
     - 99.8% and 99.4%; 100% and 90% of control (80% by the design's own bench)

The ECO report counts nets whose wires differ from the frozen layout's; sign-off's
``frozen`` counts 14,460 rerouted nets by its own comparison. Both are given.

Own checks of call 2 (``make eco-signoff``): scan flush 16 of 16 chains on the ECO netlist
(660 and 659 flops on ``clk``, 99 on ``hclk``), no control output X or Z after reset, SLVT
2.5% and utilization 62.0% within their bars, port spread 23.3 ps at SS. The clock check
fails on insertion, 569.7 ps at SS, at the write clocks of the die-state macros, which the
pads delay on purpose (runs/12_eco_make.rst); the latest flop is ``program_flag[73]`` at
463.9 ps (frozen: 452.1 ps). It is the listed clock insertion miss.

Release run (call 4)
--------------------

``signoff run signoff/eudora_sch_eco.toml --release -j 5`` on call 2's build passed every
release bar: 30 checks pass, record 21 of 21. Mutants at a release count the design's own
bench alone: 30 of 30 of all (1 more proved equivalent), 16 of 20 of control (80%, bar 70%).
The control survivors are 102 and 106, argued equivalent by reasoning only (no tool proved
them), and 103 and 108, parked-order mutants that ``test=release_worst`` catches as a second
bench (doc/verification.rst, Coverage and mutants). Coverage 99.8% of lines and 99.4% of branches.

What was not run: ``make signoff`` for both designs in one clean call. Call 5 is one call for
both, but on a build whose stages were up to date; run 11's clean call is the last that built
the frozen design from nothing, and its late-change half was stopped. The DRC deck ran on 70 of the die's 350 windows, as
sign-off draws them.


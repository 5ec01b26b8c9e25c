Runs
====

One row for each run that decided something. Timing is at SS (setup, 5% OCV, 30 ps
uncertainty, ideal clocks before the tree) and FF (hold). Cells are placed cells without taps.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`01_heap6`
     - working tree after 6efdf2c
     - detailed placement
     - -324
     - -5,232
     - -15
     - not routed
     - not run
     - 60,215
     - 31,181 core
   * - :doc:`02_heap5`
     - 0e8960b
     - detailed placement
     - -255
     - -3,828
     - -22
     - not routed
     - not run
     - 51,915
     - 29,860 core
   * - :doc:`03_ports`
     - de63ec0
     - detailed placement
     - +25
     - 0
     - -20
     - not routed
     - not run
     - 50,833
     - 29,860 core
   * - :doc:`04_mutants`
     - de63ec0
     - bench, mutants (11 runs)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30, 18 of 20 caught (29 of 30 after a better test)
     - n/a
   * - :doc:`05_tree_route`
     - de63ec0
     - global route
     - -141
     - -5,972
     - -142
     - 0
     - not run
     - 52,312
     - 29,860 core
   * - :doc:`06_first_route`
     - de63ec0
     - whole sign-off (FAIL, 17 checks pass)
     - +4.7
     - 0
     - -8.5
     - 0
     - 0 markers (drc, 70 of 350 windows)
     - 54,236
     - 29,860 core
   * - :doc:`07_freeze`
     - 0b666da (frozen)
     - GDS, whole sign-off (FAIL on drc M8.L.1, 22 checks pass)
     - +7.4
     - 0
     - +0.5
     - 0
     - 40 markers, one rule (70 of 350 windows)
     - 55,726
     - 29,860 core
   * - :doc:`08_clean_rebuild`
     - d11a2e2 (parked order)
     - GDS, whole sign-off (FAIL on a VDD-VSS short, gatesim and a stale pending row, 23
       checks pass); resumed twice
     - +12.4
     - 0
     - +7.3
     - 0
     - 0 markers (70 of 350 windows)
     - 62,882
     - 29,860 core
   * - :doc:`09_one_call`
     - a7a3c43
     - one clean ``make signoff``: GDS, whole sign-off (FAIL on drc M8.L.1 and slew at 4 pins,
       gatesim open, 25 checks pass); ECO stage stopped
     - +8.1
     - 0
     - +7.5
     - 0
     - 24 markers, one rule (70 of 350 windows)
     - 62,882
     - 29,860 core
   * - :doc:`10_signoff_pass`
     - 4d0c744 (clean call), 012cd49 (resumed)
     - GDS, whole sign-off: SIGNOFF PASS (28 checks); own clock check fails on insertion;
       late change routed to GDS, SIGNOFF FAIL eudora_sch_eco (equiv, timing, slew)
     - +12.3
     - 0
     - +7.3
     - 0
     - 0 markers (70 of 350 windows)
     - 62,884
     - 29,860 core
   * - :doc:`11_clean_call`
     - 452ae7d (clean call), a4cda75 (late change)
     - one clean ``make signoff``: GDS, whole sign-off SIGNOFF PASS (28 checks); own clock
       check fails on insertion (452.1 ps, late arrival); third clock design not adopted;
       late change's route stopped on DRT-1231; hand run after a clean route: SIGNOFF FAIL
       eudora_sch_eco, 27 passed (setup -79.1 ps, slew at 16 pins)
     - +7.9
     - 0
     - +7.3
     - 0
     - 0 markers (70 of 350 windows)
     - 62,884
     - 29,860 core
   * - :doc:`12_eco_make`
     - ad41bcd (``make signoff``), 9792bd1 (``make eco-signoff``)
     - frozen SIGNOFF PASS (28) again from run 11's build; late change from make to GDS:
       SIGNOFF FAIL eudora_sch_eco, 28 passed, failed slack only (setup -10.1 ps at one
       endpoint, hold -3.7 ps at one)
     - -10.1 (ECO)
     - -10.1
     - -3.7
     - 0
     - 0 markers (70 of 350 windows)
     - 64,695 (ECO)
     - 29,860 core
   * - :doc:`13_eco_guard`
     - 8568524 (frozen ``--release``, ECO call 2), f60ee57 (ECO call 3)
     - frozen ``signoff run --release``: SIGNOFF PASS (29); late change with hold repairs
       kept off setup-critical nets: setup and hold met, SIGNOFF FAIL eudora_sch_eco, 19
       passed (netlist names, slew at 5 pins); call 3: names fixed, SIGNOFF FAIL on slew at the same 5 pins and clock-pin slew at 13 new
       flops
     - +9.1 (ECO)
     - 0
     - +7.8
     - 0
     - 0 markers (70 of 350 windows)
     - 64,816 (ECO)
     - 29,860 core
   * - :doc:`14_eco_leaves`
     - 1f20050 (ECO call 2), 2e5cd2a and a865bda (views, ECO ``--release``), a82779b (one
       ``make signoff``)
     - late change with clock leaves and frozen drivers judged on extracted wires, from make
       to GDS: SIGNOFF PASS eudora_sch_eco (29); ``make views``; ECO ``signoff run
       --release``: SIGNOFF PASS (30); one ``make signoff`` on the up-to-date build: both
       designs SIGNOFF PASS
     - +11.7 (ECO)
     - 0
     - +7.7
     - 0
     - 0 markers (70 of 350 windows)
     - 64,809 (ECO)
     - 29,860 core
   * - :doc:`15_clean_signoff`
     - 4cc2b91 (one clean ``make signoff``), 8308a4d (frozen ``--release``)
     - one clean call: frozen design to GDS and SIGNOFF PASS eudora_sch (28), own checks pass
       but clock insertion (listed); the late change's repair round stopped in its route
       (DRT-1231, then 5,745 violations after an in-session retry), no ECO sign-off
     - +12.3
     - 0
     - +7.3
     - 0
     - 0 markers (70 of 350 windows)
     - 62,884
     - 29,860 core
   * - :doc:`16_eco_route_sessions`
     - 34ae139 (ECO call 1), 18907b9 (clean call, cut off), ecd74b4 (ECO call 3)
     - the ECO's route in sessions of its own, on run 15's frozen build: 0 violations after
       one DRT-1231 retry; call 3 with the hold-cell and slew measures: SIGNOFF FAIL
       eudora_sch_eco (28 passed; slack). The clean call signed off the frozen half (28) and
       was cut off in the ECO's route
     - -3.0 (ECO)
     - -3.0
     - -0.087
     - 0
     - sign-off drc passes
     - 64,785 (ECO)
     - 29,860 core
   * - :doc:`17_clean_both`
     - ecd74b4 (one clean ``make signoff``)
     - one clean call builds both designs to GDS: SIGNOFF PASS eudora_sch (28, run 15's
       layout again); the ECO with its route sessions: SIGNOFF FAIL eudora_sch_eco (28
       passed; slack: setup -3.0 ps, hold -0.087 ps, one endpoint each, listed), traced to
       new flops on frozen clock nets
     - -3.0 (ECO)
     - -3.0
     - -0.087
     - 0
     - 0 markers (70 of 350 windows)
     - 64,785 (ECO)
     - 29,860 core
   * - :doc:`18_eco_leaves_beside`
     - 3e351e5 (``make eco-signoff`` on a copy of run 17's build)
     - new leaf buffers beside the leaves they relieve, new flops off a level-1 clock net:
       ECO slack passes (setup +0.7 ps, hold +6.3 ps), slew 362.6 ps at 11 pins of a new
       flop's net; measure taken back out, not a clean call
     - +0.7 (ECO)
     - 0
     - +6.3
     - 0
     - 0 markers (70 of 350 windows)
     - 64,789 (ECO)
     - 29,860 core

   * - :doc:`19_one_layout`
     - e2bfda5 (flow), a8b7a03 (sign-off, ``make eco-signoff``)
     - digests at every stage; the repair stage's ``optimize_mirroring`` found to split
       builds and taken out; one build of both designs (not a clean call): SIGNOFF PASS
       eudora_sch (28); ECO SIGNOFF FAIL (electrical: slew 342.0 ps at 8 pins; slack: hold
       -1.4 ps at one endpoint; both listed)
     - +10.5 (frozen)
     - 0
     - +6.3 (frozen), -1.4 (ECO)
     - 0
     - 0 markers (70 of 350 windows)
     - 62,876 (frozen)
     - 29,860 core
   * - :doc:`20_eco_fix`
     - fe86367 (last repair on the extracted route, patch route ended early)
     - call 1, on run 19's ECO database: SIGNOFF PASS eudora_sch_eco (28); call 2, the whole
       ECO flow by make on run 19's frozen layout: every check passes (the verdict failed only
       on the two pending rows, which no longer had a miss under them)
     - +7.3 (call 1), +8.0 (call 2)
     - 0
     - +5.7 (call 1), +6.2 (call 2)
     - 0
     - 0 markers (70 of 350 windows)
     - 64,825 (call 1), 64,820 (call 2)
     - 29,860 core

   * - :doc:`21_mended_rtl`
     - 00d6cc0 (frozen flow from an empty build), b051113 (Vt step, ``make signoff``)
     - both designs laid out again after two RTL mends (intake before dispatch, AHB slave at a
       main reset); the frozen route missed setup by 7.2 ps and a Vt step after the ECO stage
       mended it: SIGNOFF PASS eudora_sch (28); the ECO missed setup on the suspend paths into
       die-state copy B (-166.4 ps, 10 endpoints), placed far from the macro in this layout
     - +25.3 (frozen), -166.4 (ECO)
     - 0 (frozen), -736.3 (ECO)
     - +8.9 (frozen), +8.8 (ECO)
     - 0
     - 0 markers (70 of 350 windows)
     - 62,725 (frozen), 64,614 (ECO)
     - 29,860 core
   * - :doc:`22_spread_patch`
     - 1629aa6 (``make eco-signoff`` on run 21's build), 002692c (sign-off again)
     - the patch spreads its new cells with the global placer (target density 0.3, frozen
       cells locked) before legalizing them: patch route -33.0 ps extracted (run 21: -149.7),
       repair round +14.8 ps routed; SIGNOFF PASS eudora_sch_eco (29) on run 21's frozen layout
     - +14.8 (ECO)
     - 0
     - +8.9 (ECO)
     - 0
     - 0 markers (70 of 350 windows)
     - 64,779 (ECO)
     - 29,860 core
   * - :doc:`23_clean_release`
     - 002692c (one clean ``make signoff``; ``--release`` on its build)
     - both designs from an empty build in 2 h 54 min, every stage digest equal to runs 21 and
       22: SIGNOFF PASS eudora_sch (28) and eudora_sch_eco (29); ``signoff run --release``
       passed on both
     - +25.3 (frozen), +14.8 (ECO)
     - 0
     - +8.9 (frozen), +8.9 (ECO)
     - 0
     - 0 markers (70 of 350 windows)
     - 62,725 (frozen), 64,779 (ECO)
     - 29,860 core
   * - :doc:`24_bench_starts`
     - 9edf1fe (one clean ``make signoff``; ``--release`` on its build)
     - bench runs from all ones and from random state and the scrub order test, Python
       packages installed by make: both designs from an empty build in 3 h 23 min, every
       stage digest equal to run 23; SIGNOFF PASS eudora_sch_eco (29); ``signoff run
       --release`` passed on both
     - +25.3 (frozen), +14.8 (ECO)
     - 0
     - +8.9 (frozen), +8.9 (ECO)
     - 0
     - 0 markers (70 of 350 windows)
     - 62,725 (frozen), 64,779 (ECO)
     - 29,860 core

History
-------

These notes stood in the README until run 18. Each run record gives the details.

Frozen design
~~~~~~~~~~~~~

- Runs 10, 15 and 17 gave one frozen layout (setup +12.3 ps at SS, hold +7.3 ps at FF,
  488,605 um), and runs 11 and 09 another (setup +7.9 and +8.1 ps, 488,657 um). A clean call
  of 39f819f on another machine gave run 11's layout again. The first stage whose output
  differs between such builds is the repair stage, where ``optimize_mirroring`` flipped 2 of
  24,708 cells differently from run to run on the same input (run 19). The stage has gone
  without it since e2bfda5.
- Until run 11 the own clock check read each pin's early arrival, so runs 07 to 10 give
  insertion about 55 ps low (run 10: 395.8 ps read so, 450.9 ps late on the same database).
- Hold buffers fell from 2,909 (run 07) to 311 (256 at the repair stage and 55 at global
  route, run 15) once the HB delay cells were freed and the tree was rebuilt.

Late change
~~~~~~~~~~~

The ECO flow was built up over runs 10 to 22. Each row is the ECO's sign-off on the layout
of that run.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - run
     - commit
     - ECO result and the measure that came next
   * - 10
     - 4d0c744
     - SIGNOFF FAIL (equiv, timing, slew): setup -1,132.4 ps extracted against -48.5 ps
       estimated; 5 AHB registers changed that random patterns missed. Next: cones proved by
       SAT, the ECO global route holding back less, a repair round after the route.
   * - 11
     - a4cda75
     - route stopped on DRT-1231; a hand run after a clean route gave setup -79.1 ps and slew
       at 16 pins. Next: nets on rerouted frozen cells rerouted too, write clock pads,
       Vt swaps on the routed database.
   * - 12
     - 9792bd1
     - SIGNOFF FAIL on slack alone: setup -10.1 ps (``u_state_b`` ``wdata_in[31]``), hold
       -3.7 ps (a new flop's scan input); 2,925 cells added, 14,252 nets rerouted. Next: hold
       repairs kept off setup-critical nets, scan hold cells.
   * - 13
     - 8568524, f60ee57
     - slack passes (+9.1 / +11.0 ps setup), slew 349.4 ps at 5 pins of a frozen flop's net,
       clock-pin slew 70.9 ps at 13 new flops. Next: clock leaves and frozen drivers' nets
       judged on extracted wires.
   * - 14
     - 1f20050 (release a865bda)
     - SIGNOFF PASS (29), setup +11.7 ps, hold +7.7 ps, worst slew 307.9 ps, on run 11's
       frozen layout; ``--release`` passed (30).
   * - 15, 16
     - 4cc2b91, 34ae139, ecd74b4
     - on run 15's frozen layout: route stopped on DRT-1231 inside one session (run 15);
       route in sessions of its own, hold cells of the patch off setup paths and slew swaps
       (run 16): setup -3.0 ps, hold -0.087 ps.
   * - 17
     - ecd74b4 (clean call)
     - SIGNOFF FAIL on slack (setup -3.0 ps, hold -0.087 ps), traced to new leaf buffers far
       from their feeding nets and new flops on a level-1 clock net.
   * - 18
     - 3e351e5
     - new leaf buffers beside the leaves they relieve: slack passes (+0.66 / +6.3 ps), slew
       362.6 ps at 11 pins of a new flop's net whose SLVT swap the hold guard refused.
   * - 19
     - a8b7a03
     - on run 19's frozen layout: slack passes for setup (+8.8 ps), hold -1.4 ps at one new
       flop's scan input, slew 342.0 ps at 8 pins of two new flops' nets after the repair
       round's own route.
   * - 20
     - fe86367
     - a last repair on the extracted route (two slew buffers, three hold cells, 28 nets
       routed again) on run 19's ECO database: SIGNOFF PASS (28), setup +7.3 ps, hold +5.7 ps,
       worst slew 311.0 ps; the whole ECO flow by make on run 19's frozen layout passed every
       check (setup +8.0 ps, hold +6.2 ps).
   * - 21
     - b051113
     - on run 21's frozen layout (mended RTL): SIGNOFF FAIL on slack, setup -166.4 ps into
       ``u_state_b``'s write data; the patch's cells packed the predictor's squares to 88%,
       and the repair round's route detoured the suspend nets. Next: spread the new cells.
   * - 22
     - 1629aa6, 002692c
     - new cells spread by the global placer at target density 0.3: SIGNOFF PASS (29), setup
       +14.8 ps, hold +8.9 ps, worst slew 287.2 ps, on run 21's frozen layout.

Run 19: one layout from one commit
==================================

Runs 11 and 15 built two frozen layouts from the same flow at 12 threads, and a clean call
of 39f819f on another machine gave run 11's again. The late change had passed on one and
missed on the other. In this run every stage writes digests of its output to its log
(``flow/digest.py``: cells with masters, places and orientations, and block pins; nets with
their pins; wires with their global-route guides), and stages were run again on copies of
their inputs until the first one whose digests differ was found.

.. image:: 19_frozen_layout.png

The picture is the frozen layout of this run.

Where builds part
-----------------

Each probe ran one stage's script on a copy of the previous stage's database from this
run's build, by hand and outside make, and compared the output's digests with the build's.

.. code-block:: text

   stage            threads   runs   cells digest of each run
   detailed place   12        2      71793de4657d6960  71793de4657d6960
   clock tree       12        2      4c09cd5ad27be6c7  4c09cd5ad27be6c7   (one beside another 12-thread run)
   repair           12, 1, 1  3      e498ad1d50aa2cb7  bbfb3b2b9cc868f6  e498ad1d50aa2cb7
   repair, without  12        3      116edff2f8288423  116edff2f8288423  116edff2f8288423
     optimize_mirroring                                 (two side by side, one in the build)
   global route     12        2      ec12e98f84fc7c7d  ec12e98f84fc7c7d   (wires b96bca2a9fe7801d both)

The repair stage is the first whose output differs, and it differs at 1 thread as well as at
12, so thread scheduling is not the cause. Its nets were equal in every run. Of 66,832 cells,
two differed, in orientation alone:

.. code-block:: text

   u_heap/_32145_                                       AO21x1   R0  against  MY
   u_heap/g_level[9].u_counts.free_slots[235]_reg       SDFHx1   MY  against  R0
   [INFO DPL-0020] Mirrored 24708 instances
   [INFO DPL-0021] HPWL before          414596.7 u
   [INFO DPL-0022] HPWL after           409564.2 u

``optimize_mirroring`` after the stage's repairs chooses differently from one run to the
next on the same input, and the detailed route then routes two different layouts. The other
machine's repair log gave the same two HPWL figures, so the command had the same input
there. Placement
and the clock tree call it too, and repeated their digests, as their databases had repeated
their checksums in runs 10 and 11. The repair stage now goes without it (e2bfda5), for 1.2%
more HPWL (414,596.7 um), and three runs of it gave one digest. Global route repeated its
digests too, and runs 15 and 17 had given identical final layouts. This is a new layout, the
third.

Frozen build
------------

``make build/flow/6_final.gds build/flow/6_final_power.rpt`` from an empty build folder, at
commit cd0e47c, restarted from the repair stage at e2bfda5 (make reran only the stages
after it), 12 threads. Then, by hand, sign-off at a8b7a03 with the bench's new runs (``signoff
run signoff/eudora_sch.toml -j 3 --record``, beside the ECO's make), the own checks and the
scan flush. This is not a clean call of ``make signoff``.

.. code-block:: text

   global route   Before repair: setup 0.099 ps, hold 8.65 ps; 44 hold buffers
   detailed route violations 23138, 3681, 2582, 66, 9, 3, 0; 40 min 41 s, peak 25.7 GB, 489,279 um
   frozen ECO     Routed: setup 10.2 ps, hold -3.9 ps (scan_en free); 0 swaps; 5 cells,
                  10 nets; after: setup 10.5 ps, hold 3.4 ps; 68 frozen nets rerouted
   SIGNOFF PASS eudora_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - runs 15 and 17
     - run 19
   * - setup at SS, hold at FF
     - +12.3 ps, +7.3 ps
     - +10.5 ps, +6.3 ps
   * - wire
     - 488,605 um
     - 489,300 um
   * - worst slew at SS, clock-pin slew at TT
     - 295.8 ps, 53.1 ps
     - 308.6 ps, 52.3 ps
   * - port skew at SS
     - 29.9 ps
     - 24.2 ps
   * - static drop, power
     - 1.70%, 94.9 mW
     - 1.70%, 94.9 mW
   * - placed cells, utilization, SLVT
     - 62,884, 61.1%, 1.8%
     - 62,876, 61.1%, 1.8%
   * - clock insertion (own check, listed)
     - 450.9 ps SS, 305.9 ps FF
     - 459.0 ps SS, 315.3 ps FF
   * - coverage; mutants of 30 and of 20 (own bench alone)
     - 99.8%, 99.4%; 30, 15
     - 99.8%, 99.4%; 30, 18
   * - scan flush, reset
     - 16 of 16; clean
     - 16 of 16; clean

The two parked-order runs now play inside the bench's own runs (``+then=``), so the mutants
that they catch count at a release too (doc/verification.rst). Survivors 102 and 106 are
argued equivalent.

Digests
-------

``make digests`` in this build. The first three stages were digested again with the script's
final version, which added the block pins.

.. code-block:: text

   stage                  cells (count)             nets (count)              wires (routed nets)
   1_synth.v              bytes a6ef69ad9cd121f9
   2_1_floorplan.odb      9d72048135b3f9f4 (56334)  07abad62417b5137 (57722)  e3b0c44298fc1c14 (0)
   2_2_macros.odb         e49c57de6d9d70c6 (56334)  07abad62417b5137 (57722)  e3b0c44298fc1c14 (0)
   2_3_pins.odb           73727fab07e80932 (56334)  07abad62417b5137 (57722)  e3b0c44298fc1c14 (0)
   2_4_pdn.odb            b4ee2a95feacd8d1 (56334)  07abad62417b5137 (57722)  e3b0c44298fc1c14 (0)
   2_5_taps.odb           17bffe1e8f218d82 (60321)  07abad62417b5137 (57722)  e3b0c44298fc1c14 (0)
   2_6_scan.odb           74e2d08de4942717 (60385)  259260b8544d54ad (57786)  e3b0c44298fc1c14 (0)
   3_1_place_global.odb   3a8db59bdff5c929 (64286)  b775069ea225ab1c (61687)  e3b0c44298fc1c14 (0)
   3_2_place_detail.odb   71793de4657d6960 (64285)  ad87081374914091 (61686)  e3b0c44298fc1c14 (0)
   3_3_scan_chains.odb    66754320aca43f89 (64301)  c7b26a656090b77e (61702)  e3b0c44298fc1c14 (0)
   4_1_cts.odb            4c09cd5ad27be6c7 (66121)  ee0a61c93d74ceb5 (63276)  e3b0c44298fc1c14 (0)
   4_2_repair.odb         116edff2f8288423 (66832)  e2cbed4226de6898 (63987)  e3b0c44298fc1c14 (0)
   5_1_global_route.odb   ec12e98f84fc7c7d (66876)  a4c44105d97026ca (64031)  b96bca2a9fe7801d (63908)
   5_2_route.odb          ec12e98f84fc7c7d (66876)  a4c44105d97026ca (64031)  a21a7e85ab996777 (63908)
   5_3_eco.odb            2859aacb643dd2d8 (66881)  dc8e9775204965cb (64036)  5f0dccbfba3f0b8a (63913)
   5_4_fill.odb           996408fc894d6ff1 (370560)  dc8e9775204965cb (64036)  5f0dccbfba3f0b8a (63913)
   6_final.odb            996408fc894d6ff1 (370560)  dc8e9775204965cb (64036)  5f0dccbfba3f0b8a (63913)

The late change's stages (``make digests FLOW_BUILD=build/eco/flow``):

.. code-block:: text

   stage                  cells (count)             nets (count)              wires (routed nets)
   5_3_patch.odb          3125a1ae03f0a44e (68600)  9169372b1fdd4e57 (65755)  fd2661604318b9d6 (65632)
   5_3_eco.odb            9c6839fada57e028 (68825)  7c5393da2ed3eaf1 (65980)  2608c6884cdd6445 (65857)
   5_4_fill.odb           2a13a858b6ac90f2 (363810) 7c5393da2ed3eaf1 (65980)  2608c6884cdd6445 (65857)
   6_final.odb            2a13a858b6ac90f2 (363810) 7c5393da2ed3eaf1 (65980)  2608c6884cdd6445 (65857)

Time
----

.. code-block:: text

   stage (frozen: make of the flow; ECO: make eco-signoff)      wall time
   synthesis                                                      0.8 min
   floorplan, macros, pins, grid, taps, scan                      3.9 min
   global placement                                               7.0 min
   detailed placement, scan chains                                1.5 min
   clock tree and scan reorder                                    6.5 min
   repair (rerun after e2bfda5)                                   2.5 min
   global route with repair                                       3.0 min
   detailed route                                                42 min (0 violations)
   frozen ECO stage (5 cells, 10 nets; its route 4 iterations)    28 min
   fill, final database, picture, GDS, power grid                 9.5 min
   frozen sign-off                                               62 min at -j 3 beside the ECO
                                                                 (17 min at -j 12 alone, run 17)
   ECO synthesis and cones                                        3.7 min
   ECO patch: placement and route of 15,000 nets                 61 min, 56 of them the route;
                                                                 53 violations after 5 iterations,
                                                                 then 8 more at 3 to 4 min each on
                                                                 about 1.3 of 12 threads
   ECO repair round                                               6 min
   ECO route session 1 (3,330 nets, no DRT-1231)                 39.5 min
   ECO extraction, Vt step, fill, final, GDS, report              9 min

ECO
---

.. image:: 19_eco_layout.png

``make eco-signoff`` at a8b7a03 in the same build (12 threads), with both measures of 1e6c5bd:
run 18's clock-leaf measure back, and a buffer at the driver of every net over the slew
margin on the routed patch's extraction whose driver is frozen or cannot change flavour.

.. code-block:: text

   routed patch, extracted       setup -192.4 ps, hold -4.7 ps (run 15's layout: -152.1, +1.1)
   clock leaves split            4 (leaves 48 and 42 of spine 3_0, 1 of spine 3_1, and the
                                 predictor's level-1 net clknet_1_1__leaf_u_predictor/pipe_clock)
   slew buffers at the driver    34 nets: 11 of frozen drivers, 23 of new program flags
                                 (274.5 to 374.3 ps extracted)
   hold cells of the patch out   13; scan inputs given a delay cell: 113
   after repair, as estimated    setup +30.6 ps, hold +5.1 ps
   route session 1               3,330 nets, no DRT-1231; violations 10598, 1240, 798, 48,
                                 14, 14, 0; 39.5 min, peak 27.6 GB
   Vt step, extracted            before: setup -36.8 ps, hold -2.4 ps; 13 slew swaps,
                                 program_flag[59] and [102] refused for hold; 207 setup swaps;
                                 after: setup +15.4 ps, hold -2.4 ps
   ECO report                    3,058 cells added, 1,114 removed, 265 resized, 0 moved;
                                 13,553 nets rerouted, 105 frozen nets changed outside the
                                 list; 0 markers

Sign-off of ``eudora_sch_eco``:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 8 pins over; worst u_predictor/eco__12873_/B 0.342 ns (at most 0.32)
   OPEN  slack        43 of 45 items passed
     fail hold/func/FF: -0.001426 ns, u_dispatch/u_lists.record_key[12][15]_reg/QN to
          u_predictor/program_flag[113]_reg/SI; 1 of 21591 endpoints miss (shift mode too)
   SIGNOFF FAIL eudora_sch_eco (not signed off): 27 passed; failed: electrical; open: slack;
     not applicable: antenna, rebuilt, levels, faults, record
   setup +8.8 ps at SS (disp_ready to u_output_queue.data[0][169]_reg/D), hold -1.4 ps at FF;
   wire 547,942 um; power 95.5 mW, drop 1.70% (estimates); clock-pin slew 50.8 ps at TT,
   port skew 40.0 ps at SS; coverage 99.8% and 99.4%; mutants 30 of 30, 18 of 20

Own checks on the ECO: no control output X or Z after reset; 64,820 placed cells, 62.0%
utilization, SLVT 2.4%; clock insertion 572.6 ps at SS and 367.4 ps at FF (fails, listed);
scan flush 16 of 16 chains. The make ended at 04:40:21 UTC with exit 2.

Setup now passes: +15.4 ps in the Vt step's session and +8.8 ps at sign-off, whose worst
path starts at the input port ``disp_ready``. The port's budget counts from the mean clock
arrival at the registers, which the step's session, with both corners loaded, may place
differently. That was not traced. The slew misses sit on the
``QN`` nets of two new flops that the repair round did not buffer, because on the routed
patch they read 161.7 ps (``program_flag[59]``) and 271.0 ps (``program_flag[102]``), under
the 272 ps margin. Each net took a scan delay cell in the round (``eco_si_hold13611`` and
``eco_si_hold13626`` are among the pins over), was routed again, and came out at 334.8 and
322.5 ps. The Vt step refused both flops' SLVT swap for hold. The hold miss is a shift path
into a new flop's scan input. The round's hold repair stopped at +5.1 ps on its estimates,
short of its 15 ps target, because of the guard near setup-critical paths, and the route
took the rest.

A probe ran the frozen flow's own ECO stage (``flow/eco.tcl`` and ``flow/eco_apply.tcl``) on a
copy of this ECO database, by hand. It read setup +15.4 ps and hold -2.4 ps, found the two
slew nets but changed neither, and put in 3 hold buffers (hold +4.6 ps on its estimates). It
was stopped before its route, to keep memory for the sign-off beside it. So that stage as it
stands would not close the slew misses either.

With both misses listed in signoff/pending (5ba4afb), ``signoff run signoff/eudora_sch_eco.toml
-j 6`` on the same build, into a folder of its own, took 37 minutes and ended ``SIGNOFF OPEN
eudora_sch_eco (not signed off): 28 passed; open: slack, electrical; not applicable: antenna,
rebuilt, levels, faults`` (record passes against the rows of this run).

What failed or went unchecked
-----------------------------

- The ECO misses electrical and slack, both listed in signoff/pending. No further ECO build
  was made in this run.
- This run is not a clean call of ``make signoff``, and no ``--release`` was run.
- The other machine's layout was not rebuilt here. That its split came from the same two
  flips is inferred from the equal HPWL figures, not traced.
- The detailed route and the stages after it were not run twice on one input in this run.
  Runs 15 and 17 had given identical final figures and layout pictures.

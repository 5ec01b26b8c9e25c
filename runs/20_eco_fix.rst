Run 20: last repair on the extracted route
==========================================

Run 19's late change missed two items on the frozen layout that ``make`` now builds: slew
342.0 ps at SS (limit 320) at 8 pins on the ``QN`` nets of the new flops ``program_flag[59]``
and ``program_flag[102]``, and hold -1.4 ps at FF into ``program_flag[113]``'s scan input.
The Vt step's extraction had read the same slew as sign-off, so the misses could be seen
and mended on the routed, extracted ECO itself. This run adds that stage
(``eco/flow/fix_route.tcl``, ``make -f eco/eco.mk eco-fix``; eco/flow/README.rst, section
Last repair on the extracted route) and cuts the patch route's tail.

.. image:: 20_eco_fix_layout.png

The picture is call 1's ECO layout.

Call 1: the new stage on run 19's ECO database
----------------------------------------------

A copy of run 19's ECO build (its ``5_3_eco.odb`` and ``5_3_repair.spef``, on run 19's frozen
layout), with the stage's scripts as committed in fe86367. The stage's first session ran by
hand with the rule's environment, at 4 threads; its route, extraction and Vt step ran by hand
with the rule's commands at 6 threads, since the make rule was written alongside; fill, final
database, GDS, report and clock report then ran from ``make -f eco/eco.mk`` (3 threads).
Sign-off at -j 5 (``--record``) in a work
tree of 799f1a1 with the stage's files and the two ECO rows taken out of signoff/pending.
The work tree had no ``../shared``, so the ``lock`` check was not applicable there.

.. code-block:: text

   Vt step's database, extracted     setup +15.4 ps, hold -2.4 ps; worst slew 342.0 ps, 8 pins over
   slew buffers (BUFx4 at driver)    program_flag[102] QN net 335.0 ps (setup at driver 286.6 ps),
                                     program_flag[59] QN net 342.0 ps (271.0 ps); 44 ps estimated after
   hold cells (HB1)                  u_output_queue.data[0][401] SI -2.4 ps, program_flag[113] SI
                                     -1.4 ps, program_flag[102] SI +1.1 ps; 15 to 18 ps estimated after
   after the edits, estimated        setup +15.4 ps, hold +4.6 ps
   legalization                      5 cells, largest move 8.5 um
   route                             28 nets (10 touched, 18 on cells with a touched pin), 0 DRT-1231;
                                     violations 216, 56, 58, ..., 9, 0; 48 min at 6 threads, of which
                                     21.6 and 19.9 min in the first two passes over the whole die;
                                     peak 25.1 GB
   extracted again, Vt step          setup +15.1 ps, hold +5.2 ps, worst slew 311.0 ps, 0 pins over;
                                     no swap
   ECO report                        3,063 cells added, 1,114 removed, 265 resized, 0 moved;
                                     13,572 nets rerouted, 118 frozen nets changed outside the
                                     list; 0 markers

The stage's first try buffered a tie cell's net (``u_cmd_store/_0803_``, 488.1 ps in the
session's figures, none in sign-off's, since the net is constant). Tie nets are now left out.

Sign-off:

.. code-block:: text

   SIGNOFF PASS eudora_sch_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels,
   faults, record
   setup at SS     +7.3 ps   disp_ready to u_dispatch/u_output_queue.data[0][169]_reg/D
   hold at FF      +5.7 ps   u_heap/g_level[3].u_counts.free_slots[53]_reg QN to
                             u_intake/u_free_map.free[2][20]_reg SI
   worst slew      311.0 ps at SS (limit 320), 0 pins over
   clock-pin slew  50.8 ps at TT; port skew 39.9 ps at SS
   IR drop         1.67% VDD, 1.70% VSS; power 95.5 mW at TT
   wire            547,823 um; cells 57,091 (buffers and ties aside)

Own checks on the same build: utilization 62.0%, SLVT 2.4%, reset clean (2,472 samples,
0 faults), scan flush 16 of 16 chains, clock insertion 573.2 ps at SS and 368.1 ps at FF
(fails, listed as ``clock_insertion``), worst port spread 25.6 ps.

Stage digests (``5_3_fix.odb`` digest computed by hand with the rule's command):

.. code-block:: text

   5_3_fix.odb    cells a5c6b6759dc779a1 (68830)   nets b1e3056ea50ff238 (65985)  wires 1bc53855f3c66716 (65862)
   6_final.odb    cells 9c688d5a15dfbf0c (363804)  nets b1e3056ea50ff238 (65985)  wires 1bc53855f3c66716 (65862)

Setup at sign-off came 7.8 ps under the Vt step's extracted worst (+15.1 ps), on an
input-port path, as in run 19 (+8.8 against +15.4): the port budgets count from the mean clock
arrival at the port registers, which the step's session places differently (not traced).

Call 2: the whole ECO flow by make on run 19's frozen layout
------------------------------------------------------------

.. image:: 20_eco_make_layout.png

``make eco-signoff`` at fe86367 (12 threads) in a new build folder holding a copy of run 19's
frozen build, with no stage run by hand. fe86367 has the last repair and the patch route's
early end (``-droute_end_iter 6``); the later commits of this run share the route deferral,
the loading of an extracted database and the legalization among the ECO scripts, and on run
19's databases those scripts wrote databases with the same digests as before (8f58687).
``flow/fill.tcl`` takes its input from the make rule now, so the frozen fill and final stages
ran again: their digests equal run 19's.

A first try of this call was killed by the kernel for memory in the patch route, beside two
sign-off runs; the call was started again from the patch stage. The times below are the
second try's.

.. code-block:: text

   stage                                     wall time (12 threads)
   frozen fill and final database again      1.5 min (first try)
   ECO tree, synthesis and cones             8 min in the first try, beside other runs;
                                             the second try reused them
   patch, placement and route                41 min; the route 36.8 min, ended after
                                             iteration 6 with 42 markers (run 19: 56 min,
                                             0 markers after iteration 10); peak 30.7 GB
   repair round                              2 min: 4 clock leaves split, 34 slew buffers,
                                             13 hold cells of the patch out, 113 scan hold
                                             cells; setup +30.6 ps, hold +5.1 ps estimated
   its route                                 38 min: 3,330 nets, violations 10480, 1300, 795,
                                             69, ..., 12, 2, 0; no DRT-1231; peak 27.9 GB
   extraction and Vt step                    3 min: setup -47.8 ps, hold +4.6 ps, slew
                                             330.0 ps at 4 pins before; 10 slew swaps,
                                             244 setup swaps
   last repair on the extracted route        4 min: setup +13.3 ps, hold +4.6 ps, worst slew
                                             293.3 ps read afresh, so nothing to mend and no
                                             route; extraction and Vt step again, no swap
   fill, final database, GDS, report, clock  7 min
   ECO sign-off (-j 12) and own checks       about 25 min

The Vt step's own line after its swaps read setup -1,121.1 ps, while its worst-path report
in the same session, and the last repair's fresh session on the same database, read
+13.3 ps; the in-session figure after swaps is not reliable (not traced).

ECO report: 3,058 cells added, 1,114 removed, 299 resized, 0 moved; 13,556 nets rerouted,
106 frozen nets changed outside the list; 0 markers.

Sign-off at fe86367, whose signoff/pending still listed the two ECO rows:

.. code-block:: text

   SIGNOFF FAIL eudora_sch_eco (not signed off): 26 passed; failed: slack, electrical
   slack        every item passes; fails only on "nothing fails under the pending row
                eudora_sch_eco:slack: remove the row"
   electrical   every item passes; the same for the row eudora_sch_eco:electrical
   setup at SS     +8.0 ps   disp_ready to u_dispatch/u_output_queue.data[0][169]_reg/D
   hold at FF      +6.2 ps   u_heap/g_level[3].u_counts.free_slots[53]_reg QN to
                             u_intake/u_free_map.free[2][20]_reg SI
   worst slew      287.1 ps at SS (limit 320)
   clock-pin slew  51.5 ps at TT; port skew 31.2 ps at SS
   IR drop         1.70%; power 95.5 mW at TT; wire 547,020 um; 64,820 placed cells

Own checks: utilization 62.0%, SLVT 2.5%, reset clean, scan flush 16 of 16 chains, clock
insertion 572.8 ps at SS and 367.5 ps at FF (fails, listed), worst port spread 24.7 ps.

Stage digests:

.. code-block:: text

   5_3_patch.odb  cells 3125a1ae03f0a44e (68600)   nets 9169372b1fdd4e57 (65755)  wires b2c232fe204956fc (65632)
   5_3_eco.odb    cells 0a072e4f0540bad2 (68825)   nets 44e8baf255b5e64b (65980)  wires 7f6a4631a4fdabf3 (65857)
   5_3_fix.odb    cells 0a072e4f0540bad2 (68825)   nets 44e8baf255b5e64b (65980)  wires 7f6a4631a4fdabf3 (65857)
   6_final.odb    cells 0a600f17451e49cc (363810)  nets 44e8baf255b5e64b (65980)  wires 7f6a4631a4fdabf3 (65857)

With the patch route ended early, the repair round's own route gave a layout that needed no
last repair here; on run 19's route (call 1) the last repair was what passed. Both paths of
the stage have now run.

Call 3: make signoff on call 2's build
--------------------------------------

Plain ``make signoff`` in call 2's build folder, with the Makefile and signoff/pending of
886b5cf (both ECO rows out; the ECO layout built while the frozen block is signed off),
from 09:30 to 10:17 UTC. The frozen picture, GDS and power grid ran again after the fill
stage's rerun, the ECO's tree and synthesis ran again (the Makefile is part of the tree)
and gave the same netlist, and no other ECO stage ran. Its work tree had no ``../shared``,
so ``lock`` was not applicable.

.. code-block:: text

   SIGNOFF PASS eudora_sch: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record
     setup +10.5 ps at SS, hold +6.3 ps at FF, worst slew 308.6 ps (run 19's figures)
   SIGNOFF PASS eudora_sch_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels,
   faults, record
     setup +8.0 ps at SS, hold +6.2 ps at FF, worst slew 287.1 ps (call 2's figures)
   own checks, both designs: reset clean, scan flush 16 of 16 chains, the own checks' bad
     inputs rejected as expected, utilization and Vt share within their bars; clock insertion
     fails (listed): 459.0 / 315.3 ps (frozen), 572.8 / 367.5 ps (ECO) at SS / FF

The target exits 1, since the own clock check fails on the listed insertion. runs/signoff.csv
is this call's ``--record``: the frozen rows equal run 19's, the ECO rows are call 2's.

``signoff run --release`` on each configuration from that build then (-j 6 each, side by
side, about 34 minutes):

.. code-block:: text

   SIGNOFF PASS eudora_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults
   SIGNOFF PASS eudora_sch_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
   faults
   mutants on the own bench: survivors 102 and 106 only, in both (argued equivalent in
   doc/verification.rst)

This is one build folder with both designs signed off, but not a clean call: the frozen
layout is run 19's (its flow restarted at the repair stage), and the ECO came from
fe86367's scripts.

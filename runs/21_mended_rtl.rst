Run 21: both designs laid out again with the mended RTL
=======================================================

Two RTL faults were mended in the frozen block, and so in the late change, which both had
been laid out with:

* A command's intake could take effect in the die state after its own dispatch, so ``vt``
  counted the command twice. The intake now raises its predictor request as the command
  becomes the skid buffer's head, and no pop is requested while a key in the heap still waits
  for its intake grant (``pop_hold``). The bench's ``intake_order`` test fails on the old RTL
  (``DIE_VT`` 0x00ED0E76 against 0x00ED0C69 at 6 of 12 ``hclk`` phases) and passes now.
* ``rst_n`` alone, falling just before the ``hclk`` edge that ends an acknowledge cycle, could
  split the AHB slave's state register from its response register, since the acknowledge
  event was cleared by a reset that its readers did not share. Only the two toggles are now
  under the crossing resets. The gate-level check ``scripts/check_ahb_reset_edge.py`` fails
  on the old slave (an ERROR without its first cycle, a dropped write answered OKAY) and
  passes now. The bench's reset test allows the OKAY of a write already acknowledged when
  ``rst_n`` falls, up to 3 ``hclk`` cycles after the fall, as the interface now states.

The RTL changed, so the frozen flow ran from an empty build folder and the late change's ECO
flow ran on the new frozen layout.

.. image:: 21_frozen_layout.png

The call
--------

A clone of 00d6cc0 in a work tree beside the specification's lock, with an empty build folder
and an empty ``HOME``, built the frozen layout by ``make`` (12 threads) from 22:07 to 23:27
UTC. Its final database missed setup by 7.2 ps at SS (28 endpoints, the command store's read
into the parked lists' record registers): the ECO stage's repair had estimated +2.1 ps, and
the rerouted, extracted database read -7.2 ps, as did sign-off. The call was stopped in its
sign-off, and b051113 added a Vt step after the ECO stage (``5_3_vt``, the late change's
``eco/flow/vt_swap.tcl`` on the ECO stage's extraction). The same work tree, pulled to
b051113, ran plain ``make signoff`` from 23:35: only the new step and the stages after it
ran again in the frozen flow, since the earlier stages' inputs were unchanged, and the late
change was built from the new frozen layout.

.. code-block:: text

   stage (frozen, 12 threads)          wall time
   synthesis to global route           19 min (synthesis 40 s, placement 7 min)
   global route                        setup +11.2 ps, hold +15.0 ps estimated
   detailed route                      36.7 min, 0 violations, 475,397 um, peak 25.4 GB
   ECO stage                           18.7 min: 0 hold swaps; 4 cells added, 3 resized,
                                       18 nets routed again; setup -7.2 ps extracted
   Vt step (5_3_vt, b051113)           1.5 min: 11 slew drivers and 346 gates to SLVT
                                       (67 refused for hold); setup +25.3 ps, hold +8.9 ps
                                       read in a fresh session
   fill, final database, GDS, power    9 min

The Vt step's own line after its swaps read setup -521.9 ps, while its worst-path report in
the same session and a fresh session on its database read +25.3 ps; the in-session figure
after swaps is not reliable (not traced, as in run 20).

Frozen block
------------

.. code-block:: text

   SIGNOFF PASS eudora_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record
   setup at SS     +25.3 ps  u_predictor/u_state_a.u_macro/rdata_out[40] to
                             u_predictor/u_update.write_word[61]_reg/D
   hold at FF      +8.9 ps   u_heap/advance_node[2]_reg QN to
                             u_heap/g_level[8].u_counts.free_slots[388]_reg SI
   worst slew      287.2 ps at SS (limit 320), 0 pins over
   clock-pin slew  46.5 ps at TT; port skew 36.2 ps at SS
   IR drop         1.67% VDD, 1.70% VSS; power 94.8 mW at TT
   wire            475,420 um; 56,237 cells (buffers and ties aside)
   coverage        lines 99.8%, branches 99.4%; mutants 30 of 30, control 18 of 20

Own checks: utilization 61.1%, SLVT 2.2%, reset clean (2,472 samples, 0 faults), AHB reset
edge clean (147 scenarios in each of three delay cases), scan flush 16 of 16 chains, clock
insertion 435.1 ps at SS (fails, listed as ``clock_insertion``) and 298.6 ps at FF, every bad
input rejected as expected.

Stage digests:

.. code-block:: text

   4_2_repair.odb     cells a672433d660a007e (66675)   nets fad269d0a3b6b2fb (63855)  wires e3b0c44298fc1c14 (0)
   5_1_global_route   cells e0e56b5ae68d860a (66726)   nets c085c507b80cea2d (63906)  wires f58e862a6fb951a0 (63783)
   5_2_route.odb      cells e0e56b5ae68d860a (66726)   nets c085c507b80cea2d (63906)  wires 59883ef73c7c8c57 (63783)
   5_3_eco.odb        cells 6e9e4e89718b8d15 (66730)   nets 342e342fd032f8c5 (63910)  wires bf4482bd063db4c3 (63787)
   5_3_vt.odb         cells 09432a5639fad869 (66730)   nets 342e342fd032f8c5 (63910)  wires bf4482bd063db4c3 (63787)
   6_final.odb        cells 618741469968e246 (370591)  nets 342e342fd032f8c5 (63910)  wires bf4482bd063db4c3 (63787)

Late change
-----------

The ECO flow ran on the new frozen layout from 23:46, beside the frozen sign-off. Its
setup missed by far more than in run 20, and the miss lies on the suspend addition's paths
into the die-state copy B.

.. code-block:: text

   stage (late change, 12 threads)     wall time and result
   tree, synthesis, cones              4 min; 2,313 cone cells
   patch, placement and route          35 min; 14,498 nets routed, ended after iteration 6
                                       with 115 markers; setup -149.7 ps extracted
   repair round                        4 min: 2 clock leaves split, 7 slew buffers, 2 hold
                                       cells of the patch out, scan hold cells; 188 cells
                                       added, 97 resized; setup +30.3 ps estimated
   its route                           37 min, 668 nets, 0 violations, peak 27.5 GB
   extraction and Vt step              2 min: setup -229.7 ps before; 22 slew drivers and
                                       428 gates to SLVT (120 refused for hold); 16 paths
                                       still under 10 ps with no LVT gate left; setup
                                       -167.5 ps and worst slew 326.1 ps read afresh
   last repair                         1 slew buffer (program_flag[46] QN net, 326.1 ps),
                                       no hold cell; its route 18 min, 0 violations;
                                       then setup -166.4 ps, hold +8.8 ps, worst
                                       slew 310.1 ps extracted, no further swap

The worst path starts at ``u_predictor/write_suspended_reg`` (x = 32.6 um), runs through
25 gates of the suspend addition placed between x = 8 and 34 um, and ends at the write data
of ``u_predictor/u_state_b.u_macro``, whose pins are at x = 99.5 um. The last 65 um are three
wire buffers, and one AO21 on the way takes 129.6 ps. Its arrival is 1,836.6 ps against a
required 1,669.2 ps, with every gate already SLVT:

.. code-block:: text

   Startpoint: u_predictor/write_suspended_reg
   Endpoint: u_predictor/u_state_b.u_macro (wdata_in[30])
    129.6 1653.1 v u_predictor/eco__11735_/Y (AO21x1_ASAP7_75t_SL)     at x = 8.7 um
     76.5 1729.6 v u_predictor/eco__11736_/Y (AO21x1_ASAP7_75t_SL)     at x = 33.4 um
     48.2 1807.6 v u_predictor/wire13040/Y (BUFx3_ASAP7_75t_SL)        at x = 94.6 um
         -167.5   slack (VIOLATED)

In this layout the frozen placement keeps the predictor's logic west of x = 40 um, further
from the die-state macros than in run 19, and the patch places its cones beside the frozen
cells they connect to. The repair round judged these paths on placement estimates at
+30.3 ps, and the route read -229.7 ps, a gap of 260 ps against 78 ps in run 20. The late
change is therefore not signed off on this layout.

.. image:: 21_eco_layout.png

Sign-off, from the same ``make signoff`` once the ECO layout was built (its signoff/pending
had no row for this miss yet):

.. code-block:: text

   SIGNOFF FAIL eudora_sch_eco (not signed off): 28 passed; failed: slack; not applicable:
   antenna, rebuilt, levels, faults, record
   setup at SS     -166.4 ps  u_predictor/write_suspended_reg/QN to
                              u_predictor/u_state_b.u_macro/wdata_in[30]; 10 of 21,639
                              endpoints, 736.3 ps in all
   hold at FF      +8.8 ps
   worst slew      310.1 ps at SS, 0 pins over
   clock-pin slew  46.5 ps at TT; port skew 37.8 ps at SS
   IR drop         1.67% VDD, 1.70% VSS; power 95.5 mW at TT
   wire            532,130 um; 57,192 cells (buffers and ties aside)
   frozen          outline, pins and placement: 0 changes (5 of 5 items)
   equiv, gatesim  pass; 24 of 24
   coverage        lines 99.8%, branches 99.5%; mutants 30 of 30, control 18 of 20

ECO report: 2,975 cells added, 1,086 removed, 355 resized, 0 moved; 12,739 nets rerouted,
103 frozen nets changed outside the list; 0 markers.

Own checks on the ECO: utilization 61.9%, SLVT 3.2%, reset clean, AHB reset edge clean, scan
flush 16 of 16 chains, clock insertion 535.3 ps at SS and 340.8 ps at FF (fails, listed; the
write clock pads). The row ``eudora_sch_eco:slack`` now stands in signoff/pending for the
miss. The target exited with status 2: the ECO's sign-off failed on slack, and both own
clock checks failed on the listed insertion.

Stage digests of the late change:

.. code-block:: text

   5_3_patch.odb  cells 06ecd2a63685e1fa (68432)   nets cbb62284fcf0ff22 (65612)  wires 746cb319ae89e61d (65489)
   5_3_eco.odb    cells f58f64c0e1eae815 (68618)   nets be62d3e2aaf23a4b (65798)  wires 40e0edf23e729ec0 (65675)
   5_3_fix.odb    cells 1ca446fd7e71ff7c (68619)   nets 2af95c34b28d31ca (65799)  wires aa05a3eff5ef7bfb (65676)
   5_4_fill.odb   cells 33b212703165fbe1 (363939)  nets 2af95c34b28d31ca (65799)  wires aa05a3eff5ef7bfb (65676)

runs/signoff.csv is this call's ``--record`` of both configurations.

Before and after
----------------

.. code-block:: text

                         run 19/20 (RTL before the mends)    run 21
   frozen setup, hold    +10.5 ps, +6.3 ps                   +25.3 ps, +8.9 ps (with the Vt step)
   frozen cells, wire    62,876, 489,300 um                  62,725, 475,420 um
   frozen insertion SS   459.0 ps                            435.1 ps
   ECO setup, hold       +8.0 ps, +6.2 ps (run 20 call 2)    -166.4 ps, +8.8 ps
   ECO route gap         +30.6 ps estimated, -47.8 extracted +30.3 ps estimated, -229.7 extracted

Not done
--------

* The late change is not signed off on this layout. The patch starts each new cell at the
  mean of its placed neighbours (eco/flow/patch.py, starting locations), so a cone with many
  inputs from the predictor's registers in the west and one output at the macro settles in
  the west. Its suspend cones need placing near die-state copy B (for example a weight on the
  macro's pins), or a repair judged on routed wires, and the ECO has to run again.
* ``signoff run --release`` was not run, and ``make views`` was not run on this build.
* The call was not one commit: the frozen flow ran at 00d6cc0 and ``make signoff`` at b051113
  (only the Vt step and later stages ran there).

Run 22: the late change with its new cells spread
==================================================

Run 21's late change missed setup by 166.4 ps on the suspend addition's paths into die-state
copy B. Its patch had put each new cell at the mean of its placed neighbours, which packed the
predictor's 10 um squares west of the latency macros from 57-66% to 72-88% cell density. In the
repair round the legalizer then moved resized cells up to 7 um (``eco__11735_`` from x = 15.6
to 8.7 um), and the global route detoured the nets of the addition: the worst path's
``eco_net_55806`` (pins 38 um apart) took 125 um of wire and ``eco_net_56996`` (32 um) took
110 um, against 35 and 29 um in the patch's own route. Setup read +30.3 ps on the repair's
estimates and -229.7 ps routed.

The patch now spreads the new cells with the global placer from their means, every frozen cell
locked, at a target density of 0.3 of the room that the frozen cells leave
(``eco_place_density``, eco/flow/patch.py, section Spreading), and legalizes them as before.

.. image:: 22_eco_layout.png

Choice of the density
---------------------

A copy of the patch stage ran on run 21's frozen layout up to the patch's own repair, then ended
the incremental global route and timed the design on its routes (``estimate_parasitics
-global_routing``), 4 threads each. The copy was a scratch script and is not committed.

.. code-block:: text

   new cells placed           setup after repair         setup on the      three densest 10 um
                              (placement estimates)      global route      squares, x under 50 um
   means alone (run 21)       -78.6 ps                   -24.1 ps          88, 76, 76%
   spread at 0.6              -66.4 ps                   -53.1 ps          87, 74, 74%
   spread at 0.4              -15.0 ps                   +5.2 ps           85, 73, 73%
   spread at 0.3              -23.2 ps                   +19.4 ps          81, 69, 68%
   spread at 0.2              -38.7 ps                   -23.2 ps          76, 69, 69%; cells
                                                                           moved to the north half

The densest square (x 40 to 50 um, y 20 to 30 um) lies mostly under latency table A, with
rows only in a strip 4 um high. 0.3 was taken. The global-route figure is not the routed one (run 21's patch route read -149.7 ps
where this copy read -24.1 ps), so the choice was judged again on the routed patch below.

The call
--------

``make eco-signoff`` (12 threads, empty ``HOME``) ran on run 21's build folder in the work tree
of run 21, pulled to 1629aa6, from 02:44 UTC. ``eco/flow/config.tcl`` is also read by the
frozen flow's Vt step, so the frozen stages from ``5_3_vt`` on ran again; their digests equal
run 21's (``5_3_vt`` cells 09432a5639fad869, ``6_final`` cells 618741469968e246, nets
342e342fd032f8c5, wires bf4482bd063db4c3), so the frozen layout and its sign-off are run 21's.

.. code-block:: text

   stage (late change, 12 threads)     wall time and result
   frozen Vt step to GDS, tree,        6 min; frozen digests as in run 21; the cones' inputs
   synthesis                           unchanged, so they did not run again
   patch, placement and route          25 min: spread in 351 iterations; setup -653.6 ps
                                       before and -23.2 ps after the patch's repair
                                       (placement estimates); 2,868 cells added; 18,820
                                       nets routed, 0 violations after iteration 6
                                       (9,583, 978, 651, 21, 1, 1, 0), peak 29.5 GB
   repair round                        2 min: setup -33.0 ps, hold +0.4 ps extracted before
                                       (worst path the die-state read into
                                       u_update.write_word[49]); 4 hold cells of the patch
                                       out; 240 cells added, 45 resized, 2 moved; setup
                                       +30.4 ps estimated
   its route                           16 min, 615 nets, 0 violations, peak 26.6 GB
   extraction and Vt step              2 min: setup +14.8 ps, hold +8.9 ps extracted; no path
                                       under the 10 ps margin, no swap
   last repair                         nothing over the slew target or under the hold floor:
                                       0 cells, nothing routed
   fill, final database, GDS, report   5 min; layout done at 03:43

The first sign-off from this call failed only on the pending row ``eudora_sch_eco:slack``
("nothing fails under the pending row: remove the row"): setup +14.8 ps, hold +8.9 ps. The row
was removed at 002692c, and ``make eco-signoff-checks THREADS=4`` ran the sign-off and the own
checks again on the same build from 04:04 to 04:48.

Late change
-----------

.. code-block:: text

   SIGNOFF PASS eudora_sch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
   record
   setup at SS     +14.8 ps  u_cmd_store/g_bank[2].u_low.u_macro/rd_out[53] to
                             u_dispatch/credit_count[7]_reg/D
   hold at FF      +8.9 ps   u_heap/advance_node[2]_reg QN to
                             u_heap/g_level[8].u_counts.free_slots[388]_reg SI
   worst slew      287.2 ps at SS (limit 320), 0 pins over
   clock-pin slew  46.5 ps at TT; port skew 36.9 ps at SS
   IR drop         1.67% VDD, 1.70% VSS; power 95.3 mW at TT
   wire            496,530 um; 57,192 cells (buffers and ties aside), 64,779 placed
   frozen          outline, pins and placement: 0 changes (5 of 5 items)
   equiv, gatesim  pass; 24 of 24
   coverage        lines 99.8%, branches 99.5%; mutants 30 of 30, control 18 of 20

The suspend addition's worst paths now read +21.6 ps into ``u_state_a`` and +28.5 ps into
``u_state_b`` (``wdata_in[31]``, final database and its extraction, fresh session).

ECO report: 3,140 cells added, 1,086 removed, 42 resized, 0 moved; 15,941 nets rerouted, 62
frozen nets changed outside the list; 0 markers. West of x = 50 um the densest 10 um squares
of the final layout are at 69% but for the one under latency table A (81%).

Own checks on the ECO: utilization 62.0%, SLVT 2.3%, reset clean (2,472 samples, 0 faults),
AHB reset edge clean (147 scenarios in each of three delay cases), scan flush 16 of 16 chains,
clock insertion 534.0 ps at SS and 339.6 ps at FF (fails, listed; the write clock pads). The
target exited with status 2 on the listed clock insertion only.

Stage digests of the late change:

.. code-block:: text

   5_3_patch.odb  cells c17cfef16e28220b (68548)   nets 6422ccba7ee50a89 (65728)  wires 887703b6b48e9b8c (65605)
   5_3_eco.odb    cells d0f493b0989b4c6c (68784)   nets da2765729d17cd7e (65964)  wires d9fba9df74a6f060 (65841)
   5_3_fix.odb    cells d0f493b0989b4c6c (68784)   nets da2765729d17cd7e (65964)  wires d9fba9df74a6f060 (65841)
   6_final.odb    cells 286fd1dae25ef57d (363590)  nets da2765729d17cd7e (65964)  wires d9fba9df74a6f060 (65841)

runs/signoff.csv holds this call's ``--record`` of the late change; the frozen rows are run 21's.

Before and after
----------------

.. code-block:: text

                               run 21                              run 22
   patch route, extracted      -149.7 ps                           -33.0 ps
   repair round                +30.3 ps estimated, -229.7 routed   +30.4 ps estimated, +14.8 routed
   ECO setup, hold at sign-off -166.4 ps, +8.8 ps                  +14.8 ps, +8.9 ps
   ECO wire, cells added       532,130 um, 2,975                   496,530 um, 3,140
   ECO layout time             about 2 h 10 min                    59 min

Not done
--------

* The frozen flow ran at 00d6cc0 and b051113 (run 21) and the late change at 1629aa6, with its
  sign-off at 002692c: the two designs were not built by one call at one commit here (run 23
  did that at 002692c, with the same digests).
* ``signoff run --release`` and ``make views`` were not run on this build (run 23 ran the
  release on its own build).

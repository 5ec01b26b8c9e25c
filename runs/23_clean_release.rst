Run 23: one clean call of ``make signoff`` at 002692c, and the release run
==========================================================================

A fresh clone of 002692c in a work tree beside the specification's lock, with an empty build
folder and an empty ``HOME``, ran plain ``make signoff`` (12 threads) from 04:04 UTC. No stage
was run by hand. The frozen flow ran from RTL to GDS and was signed off; the late change was
then built by its ECO flow from that frozen final database and signed off. Both sign-offs used
``--record``, and wrote the rows that runs 21 (frozen) and 22 (late change) had written to
runs/signoff.csv.

Every stage digest of both designs equals the one of runs 21 and 22, so the layouts are those
of runs 21 (frozen) and 22 (late change), now from one call at one commit:

.. code-block:: text

   frozen
   4_2_repair.odb     cells a672433d660a007e (66675)   nets fad269d0a3b6b2fb (63855)  wires e3b0c44298fc1c14 (0)
   5_2_route.odb      cells e0e56b5ae68d860a (66726)   nets c085c507b80cea2d (63906)  wires 59883ef73c7c8c57 (63783)
   5_3_eco.odb        cells 6e9e4e89718b8d15 (66730)   nets 342e342fd032f8c5 (63910)  wires bf4482bd063db4c3 (63787)
   5_3_vt.odb         cells 09432a5639fad869 (66730)   nets 342e342fd032f8c5 (63910)  wires bf4482bd063db4c3 (63787)
   6_final.odb        cells 618741469968e246 (370591)  nets 342e342fd032f8c5 (63910)  wires bf4482bd063db4c3 (63787)
   late change
   5_3_patch.odb      cells c17cfef16e28220b (68548)   nets 6422ccba7ee50a89 (65728)  wires 887703b6b48e9b8c (65605)
   5_3_eco.odb        cells d0f493b0989b4c6c (68784)   nets da2765729d17cd7e (65964)  wires d9fba9df74a6f060 (65841)
   6_final.odb        cells 286fd1dae25ef57d (363590)  nets da2765729d17cd7e (65964)  wires d9fba9df74a6f060 (65841)

.. code-block:: text

   step (12 threads)                           UTC            wall time
   frozen: synthesis to global route           04:04-04:29    25 min (global placement 13 min)
   frozen: detailed route                      04:29-05:05    36 min, 0 violations, peak 25.3 GB
   frozen: ECO stage, Vt step                  05:05-05:27    22 min
   frozen: fill, final database, GDS, power    05:27-05:34    7 min
   frozen sign-off                             05:34-05:51    17 min, beside the late change
   frozen own checks, scan flush, bad inputs   05:51-06:07
   late change: tree, synthesis, patch route   05:34-06:10    36 min
   late change: repair round to report         06:10-06:40    30 min
   late change: sign-off                       06:40-06:56    16 min
   late change: own checks, scan flush         06:56-06:58
   the whole call                              04:04-06:58    2 h 54 min, exit 2 (the listed
                                                              clock insertion of both designs)

From 04:52 to 05:06 a local ``.ci/run`` (``make -j2 ci THREADS=6``) ran beside the frozen
route, and from 05:56 to 06:30 the frozen release run below (4 jobs) ran beside the late
change's layout. Neither changed a digest.

Frozen block
------------

.. code-block:: text

   SIGNOFF PASS eudora_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The figures equal run 21's (setup +25.3 ps at SS, hold +8.9 ps at FF, worst slew 287.2 ps,
1.70% drop, 94.8 mW, 62,725 cells, 61.1%, SLVT 2.2%). Own checks: reset and AHB reset edge
clean, scan flush 16 of 16 chains, every bad input rejected as expected, clock insertion
435.1 ps at SS (fails, listed as ``clock_insertion``).

Late change
-----------

.. code-block:: text

   SIGNOFF PASS eudora_sch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
   record

All 116 figures of its report equal run 22's but the RTL simulation's run time (8.5 s against
7.6 s): setup +14.8 ps at SS, hold +8.9 ps at FF, worst slew 287.2 ps, 1.70% drop, 95.3 mW,
496,530 um, 64,779 placed cells. Own checks: utilization 62.0%, SLVT 2.3%, reset and AHB reset
edge clean, scan flush 16 of 16 chains, clock insertion 534.0 ps at SS and 339.6 ps at FF
(fails, listed).

Release run
-----------

``signoff run signoff/NAME.toml --release`` ran on this build, each with its own ``--out``,
the frozen one from 05:56 with 4 jobs and the late change's after its ``make signoff``
sign-off had written its record:

.. code-block:: text

   SIGNOFF PASS eudora_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults                                          (record: 24 of 24 figures as recorded)
   SIGNOFF PASS eudora_sch_eco: 30 passed; not applicable: antenna, rebuilt, levels,
   faults                                          (record: 24 of 24 figures as recorded)

The frozen release run took 34 min (05:56 to 06:30, 4 jobs, beside the late change's layout),
the late change's 17 min (06:58 to 07:15, 10 jobs). The record check compares each figure with
runs/signoff.csv as the call's ``--record`` had written it.

Not done
--------

* ``make views`` was not run on this build.
* Clock insertion stays over the plan's 300 ps in both designs (listed).

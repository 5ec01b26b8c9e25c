Run 24: one clean call of ``make signoff`` at 9edf1fe, and the release run
==========================================================================

9edf1fe changes the bench (two runs start from all ones and from random state, and the new
``scrub_order`` test follows ``test=deadlines``) and the make files (make installs the Python
packages that ``python3`` lacks into ``build/python``). It changes no RTL, constraint or flow
script.

A fresh clone of 9edf1fe under ``/var/cache``, with an empty build folder and an empty
``HOME``, ran plain ``make signoff`` (12 threads) from 13:19 UTC. python-sat was not installed
in ``python3``: make installed python-sat 1.9.dev27 into ``build/python``, and the tool check
then passed. No stage was run by hand.

The clone had no specification lock beside it, so the frozen sign-off of the call found
nothing to compare and gave the lock check as not applicable. A link to the lock was placed
beside the clone at 15:37, before the late change's sign-off and both release runs, which all
compared it.

Every stage digest that runs 21, 22 and 23 recorded came out equal, so the layouts are those
of runs 21 (frozen, runs/21_frozen_layout.png) and 22 (late change,
runs/22_eco_layout.png):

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
   frozen: tools, synthesis to global route    13:19-13:53    34 min
   frozen: detailed route                      13:53-14:39    46 min, 0 violations, peak 25.3 GB
   frozen: ECO stage, Vt step                  14:39-15:05    26 min
   frozen: fill, final database, GDS, power    15:05-15:14    9 min
   frozen sign-off                             15:15-15:32    17 min, beside the late change
   frozen own checks, scan flush, bad inputs   15:32-15:47
   late change: tree, synthesis, patch route   15:15-15:50    35 min
   late change: repair round to report         15:50-16:23    33 min
   late change: sign-off                       16:23-16:39    16 min
   late change: own checks, scan flush         16:39-16:42
   the whole call                              13:19-16:42    3 h 23 min, exit 2 (the listed
                                                              clock insertion of both designs)

Beside the frozen flow ran, at nice 19, a local ``.ci/run`` of 1df1d63 (13:20 to 13:40) and
the function checks of both configurations (13:20 to 13:55), which is why the route took 46
minutes against run 23's 36. From 15:37 the frozen release run below (3 jobs) ran beside the
late change's layout. None changed a digest.

Frozen block
------------

.. code-block:: text

   SIGNOFF PASS eudora_sch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

Its figures equal run 23's but the RTL simulation time (6.8 s): setup +25.3 ps at SS, hold
+8.9 ps at FF, worst slew 287.2 ps, 1.70% drop, 94.8 mW, 475,424 um, 62,725 cells, 61.1%.
The bench passed 16 of 16 items and gatesim 24 of 24 (the twelve runs on both netlists, each
from three random starts and from all ones); coverage 99.8% of lines and 99.4% of branches;
mutants 30 of 30 and 18 of 20 (survivors 102 and 106). The ``--record`` rows equal those in
runs/signoff.csv. Own checks: reset and AHB reset edge clean, utilization 61.1% and SLVT
2.2%, scan flush 16 of 16 chains, every bad input rejected as expected, clock insertion
435.1 ps at SS (fails, listed as ``clock_insertion``).

Late change
-----------

.. code-block:: text

   SIGNOFF PASS eudora_sch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
   record

Its figures equal run 23's but the RTL simulation time (10.5 s): setup +14.8 ps at SS, hold
+8.9 ps at FF, worst slew 287.2 ps, 1.70% drop, 95.3 mW, 496,530 um, 64,779 placed cells, no
frozen cell changed outside the listed ones. Bench 16 of 16 items, gatesim 24 of 24, coverage
99.8% of lines and 99.5% of branches, mutants 30 of 30 and 18 of 20. The ``--record`` rows
equal those in runs/signoff.csv. Own checks: utilization 62.0%, SLVT 2.3%, reset and AHB
reset edge clean, scan flush 16 of 16 chains, clock insertion 534.0 ps at SS and 339.6 ps at
FF (fails, listed).

Release run
-----------

``signoff run signoff/NAME.toml --release`` ran on this build, each with its own ``--out``,
the frozen one from 15:37 with 3 jobs and the late change's after its ``make signoff``
sign-off had written its record:

.. code-block:: text

   SIGNOFF PASS eudora_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults                                          (record: 24 of 24 figures as recorded)
   SIGNOFF PASS eudora_sch_eco: 30 passed; not applicable: antenna, rebuilt, levels,
   faults                                          (record: 24 of 24 figures as recorded)

The frozen release run took 43 min (3 jobs, beside the late change's layout), the late
change's 20 min (16:41 to 17:01, 10 jobs, beside the late change's scan flush). The record
check compares each figure with runs/signoff.csv as the call's ``--record`` had written it;
the call wrote the same rows that runs/signoff.csv holds.

Not done
--------

* ``make views`` was not run on this build.
* Clock insertion stays over the plan's 300 ps in both designs (listed).

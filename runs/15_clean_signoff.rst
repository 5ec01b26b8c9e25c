Run 15: one clean call of ``make signoff`` for both designs
===========================================================

``make signoff THREADS=12 FLOW_THREADS=12`` in a fresh clone of commit 4cc2b91, with an empty
build folder and no other run beside it. No stage was run by hand. The call built the frozen
design from RTL to GDS and ended ``SIGNOFF PASS eudora_sch: 28 passed``; the own checks passed
except the clock check (insertion, listed), the scan flush passed on every chain and every bad
input was rejected. It then built the late change from that frozen final database, and the
ECO's repair round stopped in its detailed route (``ECO: detailed route left 5745 violations
and 0 unrouted nets``), so no ECO sign-off ran in this call. The call ended with exit 2 after
3 hours 32 minutes.

.. image:: 15_clean_signoff.png

Calls
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - call
     - commit
     - result
   * - 1
     - 4cc2b91
     - ``make signoff`` from a clean checkout: frozen design to GDS in 1 hour 30 minutes,
       ``SIGNOFF PASS eudora_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults, record`` (``--record`` wrote the ``eudora_sch`` rows of runs/signoff.csv), own
       checks, scan flush and bad inputs by 1 hour 52 minutes. The ECO part ran its patch
       tree, synthesis, cone copy and patch stage to a routed patch with 0 markers, and its
       repair round stopped in the route at 3 hours 32 minutes. Exit 2.
   * - 2
     - 8308a4d
     - ``signoff run signoff/eudora_sch.toml --release -j 12`` on call 1's build, after the
       ``eudora_sch`` rows of runs/signoff.csv were committed (section Release run)

Frozen design
-------------

Synthesis, placement and the clock tree are the same as in runs 10 and 11. The repair stage,
which does not repeat exactly at a fixed thread count (run 11), this time gave a database
whose sign-off figures equal run 10's to the last digit reported (setup +12.3 ps, worst slew
295.8 ps, clock latency 398.7 ps):

.. code-block:: text

   stage                          setup WNS           hold WNS    hold buffers
   repair                                                         256
   global route                                                    55
   routed, extracted, ECO stage   +12.4 ps            +7.3 ps     0 swaps

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - run 11 (clean call of 452ae7d)
     - run 15 (clean call of 4cc2b91)
   * - sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup, SS; hold, FF
     - +7.9 ps; +7.3 ps
     - +12.3 ps; +7.3 ps
   * - drc
     - 0 markers (70 of 350 windows)
     - 0 markers (70 of 350 windows)
   * - routing, wire
     - 0 violations, 488,657 um
     - 0 violations, 488,605 um
   * - electrical
     - worst slew 294.6 ps at SS
     - worst slew 295.8 ps at SS
   * - clock latency, skew, port skew (SS)
     - 399.3, 54.9, 29.4 ps
     - 398.7, 54.5, 29.9 ps
   * - clock-pin slew at TT
     - 52.7 ps
     - 53.1 ps
   * - IR drop, power
     - 1.70%, 94.9 mW
     - 1.70%, 94.9 mW (81.7 mW macros, 4.96 mW clock)
   * - coverage, mutants
     - 99.8%, 99.4%; 100%, 90% of control
     - 99.8%, 99.4%; 100%, 90% of control
   * - bench, gate-level simulation
     - 16 of 16; 24 of 24
     - 16 of 16; 24 of 24
   * - equiv, rtl, lvs
     - pass
     - pass (9,840 registers against the netlist, 9,896 against the RTL)

Own checks on the final database and netlist:

.. code-block:: text

   LVT 61773 (98.2%)  SLVT 1111 (1.8%, limit 32.0)  placed cells 62884, taps 3987, macros 18
   utilization_pct 61.1 (limit 70.0), start_pct 52.0
   check_reset_x: no control output is X or Z after reset (2472 samples)
   clk    ss     earliest 344.4 ps  latest 450.9 ps  port spread 16.7 ps
   clk    ff     earliest 228.3 ps  latest 305.9 ps  port spread  9.2 ps
   FAIL insertion delay of clk at ff is 305.9 ps, over 300 ps
   FAIL insertion delay of clk at ss is 450.9 ps, over 300 ps
   scan_flush: 16 of 16 chains pass, 138 s
   tests/cases/*: each bad input rejected

The clock check's two faults are the listed clock insertion (signoff/pending), which three
clock designs have missed (runs 07 to 11). No other own check failed.

Late change
-----------

The patch stage did what it did in runs 13 and 14 on the new frozen database: 2,804 cells
added, 1,078 removed, 38 resized, 15,109 nets rerouted to 0 markers; the routed patch read
setup -152.1 ps and hold +1.1 ps extracted (run 14: -164.0 ps and +3.5 ps). The repair round
split three clock leaves (56.5, 78.3 and 54.1 ps at SS) onto new leaf buffers, put slew
buffers on the frozen drivers over 272 ps, and ended its repair at setup +22.2 ps and hold
+7.3 ps as the resizer estimates (run 14: +30.8 and +8.0): 183 cells added, 88 resized, 29
moved, 605 nets to reroute, and 2,268 more signal nets on frozen cells with a rerouted pin.

Its detailed route then stopped:

.. code-block:: text

   0th iteration, 50%: 3104 violations
   [ERROR DRT-1231] Pin u_dispatch/credit_count\[45\]_reg/SE does not have access point
   0th iteration, 60%: 5745 violations
   ECO route, attempt 1: DRT-1231 at {u_dispatch/credit_count\[45\]_reg/SE}; nets routed again: net11945
   attempt 2, violations after each iteration: 15932, 7007, 6571, 5850, 5771, 5760, 5750,
              5747, ... 5746, ... 5745 (64 iterations, the later ones about 20 s each)
   ECO route: 2873 nets rerouted (2690 wires destroyed), 0 unrouted, ... 5745 violations
   Error: repair_route.tcl, 381 ECO: detailed route left 5745 violations and 0 unrouted nets

The flop is an ``SDFHx1`` at (23.7, 41.85) um in the dispatch area; its scan-enable net
``net11945`` is an ordinary signal net of 15 pins. A probe ran the repair round again on a
copy of the routed patch at the same thread count (12) and stopped it before the route: none
of the flop's five signal nets is among the 605 nets to reroute or the 2,268 nets of frozen
cells with a rerouted pin, and no cell that the round added, resized or moved lies within
2 um of the flop in its row or the rows beside it. The route's pin access found access for
every pin (``#stdCellPinNoAp = 0`` over 68,798 instances). So the error came inside a
detailed-route worker: the router ripped up the frozen net ``net11945`` that stood in its
way, and found no usable access point for the pin there. This is what run 11 met at
``u_control/credit_write_data[4]_reg/SE``; run 12's measure (reroute every net of a cell
with a rerouted pin) does not reach a cell with no rerouted pin.

What was traced of the retry: the second attempt runs in the same session after the router
stopped with an error, its violations stop falling at about 5,746 from the 7th iteration on,
the last count is 5,745, the count the first attempt had reached when it stopped, and the
markers (``5_3_eco_drc.rpt``) are shorts, end-of-line and spacing on M2 to M7 spread over x 3
to 315 um, thickest at x 20 to 50 um. The router's wire total (547,551 um) is what run 14's
successful route reached (547,422 um). What is inferred and not traced: that the retry inside
one session keeps the failed attempt's state, so the retry written for run 12 does not mend
DRT-1231 as meant. Runs 12 to 14 never needed it. Why no access point was usable for that
pin inside the worker was not traced.

A second probe tested the measure that follows from this. It ran the repair round again on
the copy (12 threads) and wrote the database just before the detailed route, with the
incremental global route done (743,912 guides, as in the stage). A new session then read
that database, destroyed the wire of ``net11945`` (39 guides kept) and ran the same
``detailed_route`` command with nothing else changed. It passed the point of the first error
with no DRT-1231 and converged as run 14's route had:

.. code-block:: text

   violations after each iteration: 10183, 1261, 826, 114, 30, 10, 10, 2, 2, 0
   Total wire length = 547546 um; 29 minutes on 12 threads, peak 27.6 GB

So a retry in a new session, from a database written before the route and with the named
pins' nets rerouted from the start, routes this database clean. The stage does not do that
yet: the scripts were not changed in this run, since the change and a new ECO build would
not have finished in the time left. The probe's scripts were scratch copies of
``eco/flow/repair_route.tcl`` and ``eco/flow/route.tcl`` with a stop before the route; they are
not in the repository, and its routed database was not carried further.

No ECO layout or ECO sign-off came from this call. The late change's last sign-off stays run
14 call 2 (``SIGNOFF PASS eudora_sch_eco: 29 passed``, commit 1f20050, on run 11's frozen
database), and its rows in runs/signoff.csv stay from that run.

Release run
-----------

Call 2, ``signoff run signoff/eudora_sch.toml --release -j 12 --out <own folder>`` on call
1's build at commit 8308a4d (runs/signoff.csv holding call 1's rows), took 16 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         100 % (at least 85), 30 of 30 caught; control 75 % (at least 70), 15 of 20 caught
   PASS  record       21 of 21 items passed
   SIGNOFF PASS eudora_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release, mutants count the design's own bench alone; the five control survivors (100,
102, 103, 106 and 108) are those of run 13's release run.

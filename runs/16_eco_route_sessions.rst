Run 16: the ECO route in sessions of its own, and two closure measures
======================================================================

Run 15 left the late change's repair round stopped in its detailed route (DRT-1231, then an
in-session retry that ended with 5,745 violations). This run wrote the measure that run 15's
second probe had tested, made the ECO on run 15's frozen database with it, and took two
further measures from the paths that the first of those layouts missed. A clean call of
``make signoff`` was started beside it and was cut off when the machine was shut down.

No layout picture and no report excerpts of this run are committed: the build folders were
on the machine that was shut down and did not survive it. The figures below are those read
from the sign-off and stage reports while the run went on.

Changes
-------

- 34ae139: the repair round's detailed route runs in sessions of its own.
  ``eco/flow/repair_route.tcl`` writes the database just before the route
  (``5_3_pre_detail.odb``) with the list of nets to route, and ``eco/flow/detail_route.tcl``
  reads it in a new session, destroys the wires of the nets listed in
  ``eco_route_retry.txt`` and runs the same ``detailed_route`` command. When the router stops
  on DRT-1231, the session appends the nets of the named pins to that file and fails, and
  make starts the next session; ``eco_route_attempts`` (3) bounds the attempts.
- 18907b9: the ECO flow notes describe the route sessions.
- 99dbcea and ecd74b4: two closure measures, from call 1's misses (section Calls). Hold cells
  that the patch stage added (``hold[0-9]+``) on a path with under 40 ps of setup slack
  (``eco_route_hold_setup_guard``), whose removal leaves at least 15 ps of hold slack
  (``eco_route_hold_margin``), come out before the repair round's repair, by database edits
  (their loads move to the input net; ``remove_buffers`` had stopped with GRT-0703 inside the
  incremental global route). The Vt swap gives each LVT driver of a net whose worst pin slew
  is over 272 ps (the 320 ps limit less 15%) its SLVT twin, with the same hold guard as the
  setup rounds, before those rounds.

Calls
-----

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - call
     - commit
     - result
   * - 1
     - 34ae139
     - ``make eco-signoff THREADS=12 FLOW_THREADS=12`` on run 15's frozen build, from the
       patch stage's result. Route session 1 stopped on DRT-1231 at
       ``u_dispatch/credit_count[45]_reg/SE``, as in run 15; session 2, with ``net11945``
       routed from the start, went to 0 violations (below). ``SIGNOFF FAIL eudora_sch_eco: 27
       passed; failed: slack, electrical``.
   * - 2
     - 18907b9
     - ``make signoff THREADS=12 FLOW_THREADS=12`` in a fresh clone with an empty build
       folder. It was stopped (SIGSTOP) for 32 minutes while call 1's detailed route ran, so
       that two routes did not share the memory. Frozen half: ``SIGNOFF PASS eudora_sch: 28
       passed``. ECO half: patch stage routed to 0 markers, repair round at its first route
       session when the machine was shut down, about 4 hours after the start. No ECO result.
   * - 3
     - ecd74b4
     - ``make eco-signoff THREADS=12 FLOW_THREADS=12`` on run 15's frozen build with both
       closure measures. Route session 1 stopped on the same pin, session 2 went to 0
       violations. ``SIGNOFF FAIL eudora_sch_eco: 28 passed; failed: slack``.

Call 1
------

The second route session converged as run 15's probe had:

.. code-block:: text

   violations after each iteration: 10183, 1261, 826, 114, 30, 10, 10, 2, 2, 0
   24.5 minutes on 12 threads, peak 27.4 GB; 2,874 nets rerouted; wire 547,546 um

Sign-off failed on two checks:

- slack: setup -27.8 ps at SS at two endpoints, from the port ``write_word[32]`` to
  ``u_state_b`` ``wdata_in[31]``. The path runs through ``hold13294``, an ``HB4xp67`` delay
  cell that the patch stage added for hold, with 130.7 ps of delay; a ``BUFx4`` there gives
  48.7 ps, and the path had 65.5 ps of hold slack at FF. Hold +0.5 ps at FF.
- electrical: 351.9 ps of slew at SS (limit 320) at 10 pins on the ``QN`` nets of three new
  LVT ``SDFHx1`` flops, ``program_flag`` bits 33, 62 and 122.

Other figures: 64,793 placed cells, 61.97% utilization, power 95.5 mW and static drop 1.70%
(estimates on the typical-only macro models), clock-pin slew 53.0 ps at TT, port skew 45.8 ps
at SS (sign-off ``clocks`` passes), own clock check 569.1 ps at SS (the padded write clocks;
fails, listed).

Call 2
------

The frozen half gave the run 11 variant of the frozen database (the repair stage does not
repeat exactly at a fixed thread count; run 11):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - call 2 (clean call of 18907b9)
   * - sign-off
     - ``SIGNOFF PASS eudora_sch: 28 passed``
   * - setup, SS; hold, FF
     - +7.9 ps; +7.3 ps
   * - wire
     - 488,660 um
   * - own clock check, insertion
     - 452.1 ps at SS, 307.0 ps at FF; fails (listed)

Its ECO half routed the patch to 0 markers in about 22 iterations, and the repair round's
estimate was setup +30.8 ps and hold +8.0 ps (as run 14's on the same variant). The first
route session, with 2,968 nets, was running when the machine was shut down. Its result is not
known, and nothing of this call was recorded in runs/signoff.csv.

Call 3
------

The round removed 16 hold cells of the patch stage and reached setup +27.8 ps and hold
+7.3 ps on the resizer's estimates. Route session 1 stopped on DRT-1231 at the same pin;
session 2 routed 3,072 nets to 0 violations. The Vt swap gave 17 drivers their SLVT twin for
slew and swapped 213 gates in its setup rounds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - call 1 (34ae139)
     - call 3 (ecd74b4)
   * - sign-off
     - FAIL, 27 passed; slack, electrical
     - FAIL, 28 passed; slack
   * - setup, SS
     - -27.8 ps, 2 endpoints
     - -3.0 ps, 1 endpoint (same path)
   * - hold, FF
     - +0.5 ps
     - -0.087 ps, 1 endpoint
   * - worst slew, SS
     - 351.9 ps at 10 pins
     - under 320 ps (electrical passes)
   * - placed cells, utilization
     - 64,793, 61.97%
     - 64,785, 61.97%
   * - wire
     - 547,546 um
     - 546,995 um
   * - power, static drop (estimates)
     - 95.5 mW, 1.70%
     - 95.5 mW, 1.70%
   * - clock-pin slew TT, port skew SS
     - 53.0 ps, 45.8 ps
     - 53.0 ps, 49.2 ps

The hold miss is at the port ``scan_in[0]`` into the scan input of
``u_dispatch/u_output_queue.data[0][401]_reg``, a frozen path that met hold by 7.3 ps in run
15's frozen sign-off. Which change of the round made it 7.4 ps faster was not traced. The
setup miss is the same path as in call 1, 24.8 ps better.

Decision
--------

Both closure measures stay: on run 15's frozen database they took the ECO from two failed
checks to one, and from -27.8 ps to -3.0 ps. They have not run on the run 11 variant, from
which run 14 built a passing ECO. The ECO on run 15's variant stays open with the two small
misses of call 3; the next step is a clean call of the head commit, which tests the measures
on whichever variant its repair stage gives.

Run 12: the late change from make, end to end
=============================================

The late change's scripts were changed three ways and built by make from the frozen final
database of run 11's clean call (commit 452ae7d, build folder ``clean_h``), whose stage
signatures were unchanged, so no frozen stage ran again:

- the ECO route survives ``DRT-1231`` (eco/flow/route.tcl),
- the last setup misses are taken by LVT to SLVT swaps on the routed, extracted database
  (eco/flow/vt_swap.tcl),
- each die-state copy's write clock takes pad buffers (eco/flow/patch.py, section Write
  clock of the die-state macros).

.. image:: 12_eco_make.png

The picture is the ECO layout of call 2: macros, cells coloured by unit, the clock trunk and
spine; fill left out.

Calls
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - call
     - commit
     - result
   * - 1
     - ad41bcd
     - ``make signoff THREADS=12 FLOW_THREADS=12`` in ``clean_h`` moved to ad41bcd (frozen
       stages up to date), 117 minutes: ``SIGNOFF PASS eudora_sch: 28 passed``, the frozen
       own checks (clock check fails on insertion as in run 11, all others pass), the scan
       flush (16 of 16), every bad input rejected; then the ECO from synthesis to GDS and
       ``SIGNOFF FAIL eudora_sch_eco (not signed off): 28 passed; failed: slack``. Exit 2.
   * - 2
     - 9792bd1
     - ``make eco-signoff THREADS=12 FLOW_THREADS=12`` in the same folder, with the repair
       round's margins raised and launching flops open to the Vt swaps: the ECO rebuilt from
       synthesis (the patch stage gave the same figures as call 1) and ``SIGNOFF FAIL
       eudora_sch_eco (not signed off): 28 passed; failed: slack`` (section Call 2). Exit 2.
       Its ``--record`` rows were lost: a checkout of ``runs/signoff.csv`` in the build folder
       ran before they were copied, so runs/signoff.csv holds call 1's record.

Route
-----

The ECO route of call 1 ran without ``DRT-1231``. Besides the 4,244 nets whose pins changed
and 1,643 nets with M1 or M2 wires over new cells, it rerouted 9,079 signal nets that sit on
frozen cells with a rerouted pin, so the router computed access to every pin of those cells
for its own nets. The retry on ``DRT-1231`` did not fire. The patch stage took 34 minutes, and the repair
round, with its extraction and route, 31 (file times).

.. code-block:: text

   ECO route: 14966 nets rerouted (12162 wires destroyed), 0 unrouted, 0 nets and 0 guides held, 0 violations
   ECO route: 1426 nets rerouted (1386 wires destroyed), 0 unrouted, 0 nets and 0 guides held, 0 violations

Write clock pads
----------------

.. code-block:: text

   Write clock of u_predictor/u_state_a.u_macro: 126.5 ps after its read clock at SS (placement estimate)
   Write clock of u_predictor/u_state_b.u_macro: 147.5 ps after its read clock at SS (placement estimate)

Extracted, after the patch route, the write clocks stood 127.0 ps (``u_state_a``) and 147.2
ps (``u_state_b``) after the read clocks at SS, and 67.6 and 79.2 ps at FF. The hold repair
on placement estimates then put two hold buffers (``HB4xp67``, 129 and 121 ps at SS) into the
suspend addition's carry and in front of a write pin, which made the worst path -176.6 ps
once extracted:

.. code-block:: text

   u_predictor/u_update.write_word[32]_reg/QN   111.2  559.0
   u_predictor/eco__10447_/Y (OR3x2)             61.9  620.9
   hold13295/Y (HB4xp67_ASAP7_75t_L)            128.8  749.7
   ... 20 gates of the carry ...
   u_predictor/hold13439/Y (HB4xp67_ASAP7_75t_L) 120.7 1878.2
   u_predictor/u_state_b.u_macro/wdata_in[62]          1879.4
   clock at wclk 506.1 ps (read clock about 389)   slack -176.6

The repair round on extracted parasitics sized the first to a ``BUFx4`` (41 ps) and the path
ended at -22.4 ps at sign-off.

Vt swaps
--------

.. code-block:: text

   Before the swaps, extracted: setup -44.1 ps, hold -4.4 ps
   Vt round 1: 38 paths under 10.0 ps, 217 gates swapped
   Vt round 2: 5 paths under 10.0 ps, 0 gates swapped
   After the swaps, extracted: setup -543.4 ps, hold -4.4 ps

The worst path that the same session then reported is -22.4 ps, as at sign-off, in group
``clk``; the -543.4 ps that its worst-slack call read after the swaps appears in no path report
and not at sign-off, and was not traced.

Call 1, late change
-------------------

``SIGNOFF FAIL eudora_sch_eco (not signed off): 28 passed; failed: slack; not applicable:
antenna, rebuilt, levels, faults, record``

.. code-block:: text

   fail setup/func/SS: -0.022412 ns (at least 0), u_predictor/u_update.write_word[32]_reg/QN to u_predictor/u_state_b.u_macro/wdata_in[31]; 3 of 21594 endpoints miss, by 0.04189 ns in all
   fail hold/func/FF: -0.004413 ns (at least 0), u_predictor/program_flag[109]_reg/QN to u_predictor/program_flag[121]_reg/SI; 1 of 21591 endpoints miss, by 0.004413 ns in all
   fail hold/shift/FF: -0.004413 ns (at least 0), u_predictor/program_flag[109]_reg/QN to u_predictor/program_flag[121]_reg/SI; 1 of 21595 endpoints miss, by 0.004413 ns in all

The hold miss is a direct QN to SI wire between two new flops on different clock leaves (42
ps of skew at FF); the repair round had read it at +5.1 ps on its estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - run 11, hand run
     - run 12, call 1 (make)
   * - sign-off
     - FAIL, 27 passed (slack, electrical, record)
     - FAIL, 28 passed (slack)
   * - setup, SS
     - -79.1 ps (90 endpoints)
     - -22.4 ps (3 endpoints)
   * - hold, FF
     - +7.3 ps
     - -4.4 ps (1 endpoint)
   * - slew
     - 355.3 ps at 16 pins (limit 320)
     - electrical passes
   * - equiv, rtl, gatesim, clocks, drc, lvs, frozen
     - pass
     - pass
   * - cells added, removed, resized (sign-off)
     - 2,671, 1,114, 28
     - 2,880, 1,114, 132
   * - nets rerouted (sign-off)
     - 7,232
     - 13,964
   * - placed cells, utilization
     -
     - 64,650, 61.9%
   * - SLVT share
     -
     - 2.4% (1,542 cells)
   * - power, IR drop
     -
     - 95.5 mW, 1.70%
   * - clock latency, skew, clock-pin slew (sign-off)
     -
     - 401.6 ps, 58.8 ps, 52.8 ps
   * - own clock check, latest pin
     -
     - 567.5 ps at SS, 364.2 ps at FF (the padded write clocks); fails
   * - scan flush, reset
     -
     - 16 of 16 chains (10 or 11 new flops on each ``clk`` chain), no X after reset
   * - coverage, mutants (patched copy)
     -
     - 99.8% and 99.4%; 100% and 90% of control

Call 2, late change
-------------------

Repair round margins 30 ps (setup) and 15 ps (hold); the resizer read +29.7 ps and +8.0 ps
after it. The Vt swaps took launching flops too:

.. code-block:: text

   Before the swaps, extracted: setup -44.2 ps, hold -3.7 ps
   Vt round 1: 54 paths under 10.0 ps, 341 gates swapped
   Vt round 2: 3 paths under 10.0 ps, 0 gates swapped
   After the swaps, extracted: setup -572.0 ps, hold -3.7 ps
   Vt swaps: 341 gates, 13 refused for hold

The path report sorted by slack in the same session gives -10.1 ps as the worst, as sign-off
does; the worst-slack call after swaps again read a figure that no path report shows (not
traced). The launching flop ``write_word[32]_reg`` went from 111.2 to 92.9 ps of
clock-to-output.

``SIGNOFF FAIL eudora_sch_eco (not signed off): 28 passed; failed: slack; not applicable:
antenna, rebuilt, levels, faults, record``

.. code-block:: text

   fail setup/func/SS: -0.010133 ns (at least 0), u_predictor/u_update.write_word[32]_reg/QN to u_predictor/u_state_b.u_macro/wdata_in[31]; 1 of 21594 endpoints miss, by 0.01013 ns in all
   fail hold/func/FF: -0.003655 ns (at least 0), u_predictor/program_flag[109]_reg/QN to u_predictor/program_flag[121]_reg/SI; 1 of 21591 endpoints miss, by 0.003655 ns in all
   fail hold/shift/FF: -0.003655 ns (at least 0), u_predictor/program_flag[109]_reg/QN to u_predictor/program_flag[121]_reg/SI; 1 of 21595 endpoints miss, by 0.003655 ns in all

Figures of call 2 (sign-off report, own checks): cells added 2,925, removed 1,114, resized
327, nets rerouted 14,252; 64,695 placed cells, utilization 61.9%, SLVT 2.7% (1,733 cells);
95.5 mW, IR drop 1.70%; clock latency 401.7 ps, skew 57.6 ps, clock-pin slew 52.8 ps, port
skew 24.0 ps; own clock check 567.5 ps at SS and 364.2 ps at FF (latest pin, the padded write
clock; fails), port spread 21.0 ps; scan flush 16 of 16; no X after reset; coverage 99.8% and
99.4%, mutants 100% and 90% of control. Every other check passes, drc with 0 markers.

Still open: the write path into ``u_state_b`` (-10.1 ps) runs through a hold buffer that the
placement-estimate hold repair put into the carry (``hold13295``, 41.9 ps), and the hold miss
is a direct QN to SI wire between two new flops on clock leaves 42 ps apart. Moving the hold
repair of the write pins out of the placement round, and stitching the new flops by clock
leaf, are the next steps. The ECO's views were being written when the session ended (not
checked).

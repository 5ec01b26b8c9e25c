Run 09: one clean ``make signoff``
==================================

``make signoff THREADS=12 FLOW_THREADS=12`` in a fresh clone of commit a7a3c43, with an empty
build folder and no stage run by hand. It built the frozen design to GDS, ran ``signoff run
signoff/eudora_sch.toml -j 12 --record`` (runs/signoff.csv is its record), every own check and
the scan flush, and went on to the late change, whose ECO stage stopped. The call took 116
minutes and ended with exit status 2.

.. image:: 09_one_call.png

Stages
------

.. code-block:: text

   stage                          setup WNS           hold WNS    cells    utilization
   placed                                                         64,267   59.6%
   repair (256 hold buffers)      +14.9 ps            +13.9 ps
   global route (55 hold buffers)  +0.7 ps            +13.7 ps    66,869   61.1%
   routed, extracted               +8.1 ps             +7.5 ps
   ECO stage                       nothing to mend, no cell touched

The layout equals run 08's up to global route. Detailed routing on 12 threads took 47 minutes
and ended with 0 markers.

Sign-off
--------

``SIGNOFF FAIL eudora_sch (not signed off): 25 passed; failed: drc, electrical; open:
gatesim``. The lock, slack (setup +8.1 ps at SS, hold +7.5 ps at FF), lvs, routing, ir (1.70%),
clocks, equiv, rtl, bench, coverage (99.8% of lines, 99.4% of branches) and mutants (100%, 90%
of control) pass.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - check
     - finding
     - cause
   * - drc
     - ``rule/M8.L.1: 24 of 'Minimum feature length of M8 : 40nm' at (177.36, 64.15)`` and 23
       more, in the 70 windows checked
     - the M8 straps over the macro pins overhang their pins by 20 nm since run 08's short. That
       covers the 7 nm landings of run 07, but not every via-stack landing. With 100 nm there
       was no marker and the abutting macros shorted. Open: the strap should end exactly at
       the outer edge of its landings, and end short of a neighbour's strap.
   * - electrical
     - ``slew/func/SS: 4 pins over; worst u_cmd_store/place10392/A 0.3241 ns (at most
       0.32)``, the same in shift mode
     - four loads of one net in the command store, 4 ps over after routing, where no estimate
       before it showed a miss (run 08 passed with the same placement). The ECO stage now
       repairs slew on the extracted database (096dadc), not yet seen by a whole sign-off.
   * - gatesim
     - ``synth/test=reset,seed=6`` on the synthesized netlist, listed in signoff/pending
     - as in run 08, not found

Own checks
----------

Utilization 61.1% (limit 70), SLVT 1.8% (limit 32), no control output unknown after reset,
16 of 16 chains flushed on the final netlist in 158 s, every bad input rejected. The clock
check fails on insertion: 396.1 ps at SS against 300, listed as clock_insertion. The port
registers spread 17.5 ps about their mean (limit 30).

Clock figures at sign-off: latency 399.2 ps, skew 54.4 ps, port skew 29.1 ps, worst clock-pin
slew 52.7 ps at TT, clock power 4.96 mW of 94.9 mW.

Late change
-----------

The ECO stage stopped at ``ECO: register u_dispatch/_30916_ exists already``. The patched
netlist of this commit's synthesis has flops that no wire names, and one took a number that a
frozen gate already has. Commit e1de09d names them apart and keeps three arrays word-wide in
the ECO synthesis, after which the patched netlist matches every frozen register name but the
new and removed ones. A trial on run 08's database with those fixes copied 5,500 cells
(6,043 added and 4,282 removed, 9,266 nets to route) and was still at setup -156 ps after
repair at placement, so the cone copy itself is open (eco/flow/README.rst).

Resumed at the slew fix
-----------------------

A copy of this run's build, in a clone of commit 096dadc, was resumed with ``make signoff``
and reran only the ECO stage and what follows it (not a clean call). The ECO stage repaired
slew with 2 buffers and rerouted 3 nets (setup +8.1 ps, hold +7.5 ps, unchanged).
``SIGNOFF FAIL eudora_sch (not signed off): 25 passed; failed: routing, drc; open:
gatesim``. electrical passes, and routing fails on ``rules/Corner_Spacing/M3: 1 ...
u_cmd_store/net13178 and u_dispatch/_00977_ at 140.427 13.661 um``. The ECO route holds
every other net's wires as special shapes, and the router does not check corner spacing
against them as it does between signal nets, so a held neighbour can end too close to a
rerouted wire. Its record is not in runs/signoff.csv, which keeps the clean call's.

What this run did not settle
----------------------------

- drc (M8.L.1) and electrical (slew), above.
- The gate-level miss on the synthesized netlist.
- Clock insertion over 300 ps.
- The ECO layout and its sign-off, and so the hand-off views of the ECO.

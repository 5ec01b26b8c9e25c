Run 11: one clean call, a third clock design, the late change's repair round
============================================================================

``make signoff THREADS=12 FLOW_THREADS=12`` in a fresh clone of commit 452ae7d, with an empty
build folder, built the frozen design from RTL to GDS, ran the whole sign-off with
``--record`` and every own check, in one call of 2 hours 4 minutes (other runs beside it).
Its late-change half was then stopped by hand: a trial of the same ECO scripts had shown that
their repair round extracts and routes in one session, which left the route at a million
markers. The late change was built again at commit a4cda75, which fixes that, by ``make
eco-signoff`` from this call's frozen final database (section Late change).

.. image:: 11_clean_call.png

Calls
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - call
     - commit
     - result
   * - 1
     - 452ae7d
     - clean checkout to GDS and ``SIGNOFF PASS eudora_sch: 28 passed``, then the own checks
       (clock check fails on insertion, all others pass), the scan flush (16 of 16 chains)
       and every bad input rejected. The ECO part was stopped at its first stage, and the
       stop also ended the recipe's shell, so make reported ``Terminated`` (exit 2). The
       call would have exited 1 on the clock check in any case.
   * - 2
     - a4cda75
     - ``make eco-signoff`` in a second clone whose ``build/flow`` is a copy of call 1's
       frozen build (final database, netlists and stage signatures, md5 of
       ``6_final.odb`` equal): the patch and both routes ran, and the repair round's route
       stopped on ``[ERROR DRT-1231] Pin u_control/credit_write_data\[4\]_reg/SE does not
       have access point``. The stage failed, and no ECO sign-off ran (section Late change).
   * - 3
     - 452ae7d
     - ``make -f flow/views.mk views-one VIEWS_NAME=eudora_sch VIEWS_INPUT=build/flow`` in
       call 1's clone: the frozen design's views (GDS, LEF, netlist, Liberty and SPEF at SS,
       TT and FF, SDC for both modes)
   * - 4
     - a4cda75
     - the ECO stages after the patch run by hand on the trial's routed patch, then sign-off
       without ``--record``: ``SIGNOFF FAIL eudora_sch_eco (not signed off): 27 passed;
       failed: slack, electrical, record`` (section Late change, Hand run)

Frozen design
-------------

Synthesis to the clock tree gave the same files as run 10 (equal md5 of ``1_synth.v``,
``3_2_place_detail.odb`` and ``4_1_cts.odb``). From the repair stage on the databases differ
slightly at the same thread count, and the route came out with less setup margin, as run 09's
had (+8.1 ps, +7.5 ps). Why the repair stage does not repeat exactly was not traced:

.. code-block:: text

   stage                          setup WNS           hold WNS    hold buffers
   repair                                                         256
   global route                                                    55
   routed, extracted, ECO stage   +8.1 ps             +7.5 ps     0 swaps, 2 slew buffers

``SIGNOFF PASS eudora_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - figure
     - run 10
     - run 11
   * - setup, SS
     - +12.3 ps
     - +7.9 ps
   * - hold, FF
     - +7.3 ps
     - +7.3 ps
   * - drc
     - 0 (70 of 350 windows)
     - 0 (70 of 350 windows)
   * - electrical
     - worst 295.8 ps at SS
     - worst 294.6 ps at SS
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - clock latency, skew, port skew (SS)
     - 398.7, 54.5, 29.9 ps
     - 399.3, 54.9, 29.4 ps
   * - clock-pin slew at TT
     - 53.1 ps
     - 52.7 ps
   * - IR drop, power
     - 1.70%, 94.9 mW
     - 1.70%, 94.9 mW (81.7 mW macros, 4.96 mW clock)
   * - coverage, mutants
     - 99.8%, 99.4%; 100%, 75% of control
     - 99.8%, 99.4%; 100%, 90% of control

Own checks: utilization 61.1% (limit 70), SLVT 1.8% (1,111 cells, limit 32), no control
output unknown after reset, 16 of 16 chains flushed on the final netlist, and each bad input
rejected. The clock check fails:

.. code-block:: text

   clk    ss     earliest    344.6 ps  latest    452.1 ps
   clk    ff     earliest    229.3 ps  latest    307.0 ps
   FAIL insertion delay of clk at ff is 307.0 ps, over 300 ps
   FAIL insertion delay of clk at ss is 452.1 ps, over 300 ps
   worst port spread 17.5 ps (clk at ss), judged at sign-off

Clock insertion, third design
-----------------------------

The clock report read each pin's early arrival, which a setup check takes for its capture
clock, so the latest pin came out low. It now takes the latest pin from the hold checks,
whose capture clock is late. On run 10's final database the same report gives:

.. code-block:: text

   INSERTION DELAY
   clk    ss     earliest    344.4 ps  latest    450.9 ps
   clk    ff     earliest    228.3 ps  latest    305.9 ps

Run 10's own check had read 395.8 ps at SS for the same database. Early and late arrivals at
one corner differ by about 10% a stage on this tree.

The third design replaced the trunk to the middle and the balanced spine with a straight
trunk along the strip's centre line from the west pin, a BUFx24 repeater every 87 um, and one
BUFx16f feed for each half of each trunk stretch. Taps were cut by sink count (north and south,
then by x, 22 taps of about 250 sinks), and clock gates and macro buffers hang from the feeds,
so that gates stand as deep as taps. Early feeds are padded before the branches below them.
It was judged at global route with global-route parasitics, against run 10's databases
measured the same way (the code is in 11_clock_attempt3.patch, against c163e0f, and was not
adopted):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure at SS
     - run 10
     - straight trunk
     - with feed padding
   * - latest clock pin, global route (ps)
     - 472.4
     - 488.3
     - 489.0
   * - earliest clock pin, global route (ps)
     - 357.6
     - 362.0
     - 367.1
   * - port-register spread, global route (ps)
     - 21.0
     - 22.5
     - 26.1
   * - setup WNS after repair (ps)
     - 14.9
     - 35.8
     - 7.8
   * - hold cells at repair
     - 256
     - 925
     - 516
   * - global route: setup WNS, overflow
     - +0.7 ps, 0
     - +10.3 ps, 0
     - +1.9 ps, 0

The latest path of the straight trunk with global-route parasitics runs clock input 37 ps,
port buffer 68, three trunk stages to 241, east feed 285, one pad 337, clock gate 362, the
builder's root 389, one level 425 and the leaf 486. The east end is 340 um from the pin, so
the trunk alone takes about 240 ps, and below a tap or gate the builder still builds two or
three levels for 250 sinks as it did for 1,400. Meeting 300 ps would need both a shorter
path to the east end and a shallower tree below the taps, which the frozen pin position does
not allow with this builder. Three designs have now missed (the stock tree in run 07, the
trunk and spine since run 08, the straight trunk here), and clock insertion stays listed.
Clock power and the TT clock-pin slew of the third design were not measured, since it was
not routed.

Late change
-----------

Run 10's ECO layout failed its sign-off on function (equiv, rtl and gatesim at the AHB decode)
and on timing (setup -1,132.4 ps at SS, slew at 801 pins, 482 ps of clock slew at 16 new
flops). We traced three causes and changed the ECO stage at each.

**Missed decode.** The new ``DIE_FLAG`` register widens the AHB decode by one address, so the
next state of five control registers changes for one address in 2^n. The cone comparison
took equal patterns for an equal function, and random patterns did not hit that address.
Every sink whose patterns agree is now proved with a SAT solver, with both netlists in one
problem, leaves shared by name and equal gates on equal inputs merged. On the same netlists:

.. code-block:: text

   sinks function     389
   sinks new          304
   sinks proof          5
   sinks unproved       2
   proofs shared      2444
   proofs equal       9793
   proofs different     10
   proofs undecided      2

The five are ``u_control/hresp_reg``, ``request_toggle_reg`` and ``u_ahb.state[3:1]``, the
registers that sign-off's equiv had named. The two undecided sinks are copied.

**Detours.** The incremental global route gave new nets guides around the whole predictor
corner: a net of 30 um bounding box got 344 um of wire, through guides 85 um wide and as tall
as the core. The frozen route's guides fill the capacity that the flow's layer adjustments
hold back, so the new nets found room only far away. The ECO's global route now holds back
less (M2 0.2, M3 0.1, none above), and the detailed router, which sees the real tracks, may
rip up frozen wires in its way:

.. code-block:: text

   rerouted nets, wire against half-perimeter     run 10   1.70   (147,475 um for 86,775 um)
   same netlists, ECO adjustments                          1.26   (109,729 um for 87,425 um)
   routed patch, extracted, before any repair     run 10   setup -1,132.4 ps, hold -130.9 ps
                                                  now      setup    -99.4 ps, hold   +7.3 ps

The detailed route needed 16 stubborn-tile passes to reach 0 markers, and the patch stage took 66 minutes on 8 threads.

**No repair after the route.** The patch was repaired on placement estimates only. A second
round now extracts the routed patch, repairs slew, setup at SS and hold at FF with every
untouched frozen net held, and routes only what it touched. Extraction runs in a session of
its own: in the first trial it ran in the routing session, dropped the router's patches from
the database, and the route that followed stood at 1,008,063 markers halfway through its
first pass. Frozen cells that the resizer sizes keep the new master where its width and so
its place stay the same, which sign-off's frozen placement allows. In the trial, 28 kept
their new size and 19 went back.

**The route of call 2.** From call 1's frozen database the patch took the same cones
(2,326 cells, 5 sinks by proof, 2 unproved) and, with same-width sizes kept, 82 frozen
cells changed size in place and 17 went back, where run 10 had put all 99 back. Repair on
placement estimates then ended at setup +4.8 ps and hold +11.4 ps, against -48.1 ps with
every size put back. The detailed route of 5,687 nets stopped in its third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_control/credit_write_data\[4\]_reg/SE does not have access point

``eco/flow/patch.py`` runs its Tcl through ``evalTclString``, which hands an error back as
text and goes on. The stage therefore wrote the half-routed database and exited 0. The repair
round read it (extracted: setup +13.3 ps, hold -14.9 ps, figures of a partly routed
database), added 87 cells, and its own route stopped on the same pin, this time as a Tcl
error, so ``make eco-signoff`` failed there. A trial of the same patch from run 10's database
on 8 threads had routed clean with no such error. The router's own advice for this error on
an ECO is to destroy the wires of the pin's net too and route again, which the ECO route does
not do yet. The patch script now catches every Tcl command and stops on an error (commit
after a4cda75), which has not yet run end to end.

**Hand run.** To see what the repair round gives on a clean route, the stages after the patch
were run by hand with commit a4cda75's scripts (extraction, repair round, fill, final
database, GDS, ECO report, clock report) on the patch that the trial had routed clean from
run 10's frozen database with commit 55cf370 (8 threads, every resized frozen cell put back).
Sign-off ran on it without ``--record``. None of this was built by ``make``, and it does not
start from run 11's frozen database, so it signs nothing off.

.. code-block:: text

   Routed patch, extracted: setup -99.4 ps, hold 7.3 ps
   After repair, as the resizer estimates: setup -16.3 ps, hold 7.3 ps
   Frozen cells resized in place: 28, given their master back: 19
   ECO route: 365 nets rerouted (342 wires destroyed), 0 unrouted, ... 0 violations
   SIGNOFF FAIL eudora_sch_eco (not signed off): 27 passed; failed: slack, electrical, record

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check or figure
     - run 10
     - run 11, hand run
   * - equiv, rtl, gatesim
     - fail (5 AHB registers)
     - pass (24 of 24 runs in gatesim)
   * - setup, SS
     - -1,132.4 ps, 391 endpoints
     - -79.1 ps, 90 endpoints
   * - hold, FF
     - -130.9 ps
     - +7.3 ps
   * - slew at SS
     - 801 pins over, worst 1,354 ps
     - 16 pins over, worst 355.3 ps against 320
   * - clock-pin slew at TT
     - 482.3 ps at 16 new flops
     - 53.1 ps (clocks passes)
   * - drc, lvs, routing, frozen
     - pass
     - pass (0 markers, outline, pins, order and placement kept)
   * - cells added, removed, resized, nets rerouted
     - 2,629, 1,088, 0, 5,756
     - 2,671, 1,114, 28, 6,140 (sign-off's own count: 7,232)

``record`` fails because runs/signoff.csv still holds run 10's ECO figures, which this run
was compared with and did not replace. The worst setup path runs from
``u_predictor/u_update.write_word[33]_reg`` through 26 levels of copied logic, a carry of
OR3 gates already in SLVT, into ``u_state_b``'s write data, and the macro's clock arrives
59 ps before the launching flop's. The ECO can only size and buffer there. A faster adder
in the patched RTL or clock skew at the state macros would be the next step; neither was
tried.

Not run: ``make views`` for the ECO, ``signoff run --release`` on either design.

Functional ECO on the frozen layout
===================================

The late change is laid into the frozen routed block by copying cones. The patched RTL is
synthesized with the frozen flow's script and settings, both netlists are compared register by
register, and only the cones whose function changed are built again in the database, next to
the logic that they replace. Every other cell keeps its place and every other net keeps its
wires.

Running it
----------

From the repository root:

.. code-block:: sh

   make -f eco/eco.mk eco-final eco-report

``FROZEN_BUILD`` (default ``build/flow``) names the frozen build. Its ``6_final.odb`` is the
start, its ``1_synth.v`` the frozen netlist and its ``6_final.v`` the netlist of the layout.
The final database is taken rather than ``5_2_route.odb`` because it holds the hold swaps of
the timing ECO, the router's patches, and it is the layout that sign-off compares against.
Its fill is removed first and laid again by the fill stage.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - result
   * - ``eco-tree``
     - ``build/eco/tree``, the repository with the patches in the order doc, model, rtl, bench
   * - ``eco-synth``
     - ``build/eco/flow/1_synth.v``
   * - ``eco-cones``
     - ``eco_1_cones.json`` and ``.rpt``, the changed sinks and the cells to copy
   * - ``eco-patch``
     - ``5_3_patch.odb``, patched, placed, repaired on placement estimates and routed
   * - ``eco-route``
     - ``5_3_repair.odb``, repaired again on extracted parasitics and routed, with
       ``eco_cells.txt`` and ``eco_nets.txt`` (the touched nets of both rounds); then
       ``5_3_eco.odb``, the same layout extracted again with LVT gates on the last failing
       paths swapped for SLVT (``eco_vt_swaps.txt``)
   * - ``eco-fix``
     - ``5_3_fix.odb``: from ``5_3_eco.odb`` and the extraction that the Vt step read, a
       buffer at the driver of each net still over the slew margin and a hold cell at each
       endpoint under the hold floor, only the touched nets routed again, extracted again
       and the Vt step run once more (``eco_fix_cells.txt``, ``eco_vt_swaps_fix.txt``;
       ``eco_final_nets.txt`` lists the touched nets of all rounds)
   * - ``eco-final``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
   * - ``eco-report``
     - ``eco_report.rpt``: cells, wires, router markers and extracted timing, in a fresh session

Each stage has a signature of its inputs' contents, as in the flow, so it runs again only
when one of them changes. The patched tree holds the whole repository, so any edit reruns
synthesis and the cones (about 10 minutes); from the cones on, a signature takes the
previous stage's results rather than its signature, so the patch (over an hour) runs again
only when the netlist, the cones or its own scripts change.

Synthesis
---------

The patched tree is synthesized with the frozen flow's script, except that three arrays keep
word-wide flops (``record_key``, ``record_index`` and the miss queue's ``data``, in
eco/flow/synth.tcl). Yosys merges read ports of an array into wider words where the logic
around it allows, and in the patched netlist it merged those three and renamed 548 flops,
which the frozen netlist keeps word by word. Flops that no wire names are numbered apart
(``eco_flop_N``), since Yosys's own numbers can equal a frozen gate's name. With this the
patched netlist's registers keep their frozen names, but for the new and the removed ones
and four unnamed flops. Synthesizing the frozen design without any port merging would make
the names stable by construction, but that netlist closed 35 ps short at global route.

Cones
-----

Both netlists are flattened to JSON by Yosys. The leaves are flops, clock gates, macros, ports
and ties. Every leaf takes the same 8,192 patterns in both netlists, and a sink is changed when
its patterns differ. The sinks are register and clock-gate inputs, macro inputs and output
ports. A quarter of the patterns are independent draws. In the rest the leaves of one bit
index, or the bits of one bus, share a draw that each leaf flips with a probability of 1/16,
so that equal words, ties at 2^31 and carries across a whole word occur. Independent draws
missed those: a first layout built on them failed the equivalence check at 161 points, which
these patterns find in the same netlist. A sink whose patterns are almost constant is copied
unless its cone is the same in both netlists. Equal patterns are taken as an equal function,
and the equivalence check of sign-off proves the result.

A patched net whose patterns equal the output of a frozen gate, and are not almost constant,
is taken from the layout, provided the prover shows the two equal and the layout still holds
that gate under its name with a master of the same function.
Repair only sizes, buffers, clones and swaps like pins, so such a gate still computes its
frozen function. The copy stops there, which keeps the patch to the new logic.

Database
--------

- New flops become scan flops as ``flow/scan.py`` makes them. SE takes the net of the nearest
  scan flop.
- A copied gate keeps its unit and takes an ``eco_`` prefix. Registers keep their names.
- Gates that drive nothing after the sinks have moved are swept, back through their inputs.
- New cells start at the mean of their neighbours, are spread by the global placer at the
  target density ``eco_place_density`` (0.3 of the room that the frozen cells leave) and are
  legalized, every frozen cell locked throughout. With the means alone, run 21 packed the
  predictor's squares west of the latency macros to 72-88% and its suspend paths read
  -229.7 ps routed.
- A new flop joins the nearest leaf of its clock that has fewer than the cluster size plus
  ``eco_leaf_extra_sinks`` sinks. A leaf over ``clock_slew_limit`` afterwards gives its new
  flops to new leaf buffers, each fed from a different net above the leaves.
- Each clock domain's chains are filled from the shortest, so they stay within one flop of
  each other, and each flop goes to the gap of its nearest chain that adds the least wire.
- The resizer works with the untouched frozen nets held. Frozen cells that it sizes get their
  own master back.
- Its hold repair keeps the setup margin, and holds every net on a path within
  ``eco_hold_setup_guard`` (60 ps) of missing setup on the placement estimates, so that a hold
  buffer goes on a branch with room or waits for the repair round on extracted wires. In run
  12 this round put a hold buffer of 129 ps at SS on the net that starts the suspend
  addition's carry, for the hold of the low bits of ``u_state_b``'s write data; later rounds
  could resize it but not remove it (their moves may not remove buffers, since that rewires
  frozen cells on held nets), and sign-off read setup -10.1 ps through it.
- The incremental global route holds back less capacity than the frozen flow (M2 0.2, M3 0.1,
  none above). The frozen guides already fill the flow's held-back capacity around the patch,
  and with the flow's adjustments run 10 routed a net of 30 um bounding box over 344 um of
  wire, through guides that spanned the whole core height.
- Each die-state copy's write clock takes pad buffers (4 on ``u_state_a``, 5 on
  ``u_state_b``, ``eco_write_clock_pads``), of the kind that the clock tree balances its
  branches with, between the macro's clock buffer and ``wclk``. The suspend addition runs in
  W from the W registers, west of the latency macros, to the write pins 45 to 80 um east of
  them, and ABC maps it as a carry chain of some 22 gates whatever its delay target (targets
  from 40 to 1,250 gave the same netlist). In run 11's hand run it missed setup at SS by
  79.1 ps into ``u_state_b`` and 53.8 ps into ``u_state_a`` with every gate SLVT already. The
  read clock, which starts the update stage's paths, keeps its arrival. The write pins lose
  as much hold (32 to 58 ps of slack at FF before), so their nets stay open to both hold
  repairs.
- The nets to reroute are those whose pins changed, those with an M1 or M2 wire over a new
  cell, and every other signal net on a frozen cell that has a pin on one of them (clock nets
  left out). The last were added after run 11's route stopped with ``DRT-1231``: the router
  had ripped up the scan-enable net of a frozen flop whose scan input and clock it was
  rerouting, and found no access point for that pin. Should the patch stage's router still
  stop so, the named pins' nets lose their wires, keep their guides, and the route runs
  again in the same session, up to three times (``eco/flow/route.tcl``). The repair round
  routes in sessions of its own instead (below). ``flow/eco_route.tcl`` destroys their wires and routes them. The frozen wires stay
  ordinary nets, which the router may rip up where a new wire needs the room, and the report
  lists every net whose wires changed. Holding them as special nets, as the timing ECO of
  the frozen flow does for a few nets, left 1,176 markers and 128 broken nets on run 07's
  database with several thousand nets to route.

Repair on the routed patch
--------------------------

``eco/flow/repair_route.tcl`` extracts the routed patch and repairs it as the frozen flow's own
ECO does: slew and capacitance, then setup at SS and hold at FF, with every net that the patch
did not touch held and any frozen cell that the resizer sizes given its master back. Cells
placed before this round are locked, and only the nets that the repair touched are routed
again. Run 10 had no such round, and its routed patch read setup -1,132 ps at SS where the
placement estimate had said -48.5 ps.

The round ends once the incremental global route has given the touched nets their guides: it
writes ``5_3_pre_detail.odb`` and the nets to route (``eco_route_nets.txt``), and
``eco/flow/detail_route.tcl`` runs the detailed route in a session of its own from there,
with the frozen flow's command. An attempt that stops on ``DRT-1231`` adds the named pins and
their nets to ``eco_route_retry.txt`` and fails; ``eco/eco.mk`` then starts a new session,
which destroys those nets' wires (their guides stay) and routes them with the others, up to
``eco_route_attempts`` (3) attempts. Any other error, a violation or an unrouted net fails the
stage. In run 15 the retry inside one session stayed at the 5,745 violations at which the
first attempt had stopped, and the same route in a new session from the database written
before it converged (see run 15 below).

- Nets that the resizer changes get placement estimates, the rest keep their extracted wires
  (``est::set_parasitics_src placement`` after the SPEF). Without a source, run 12's round
  timed its own nets on wire load models (``EST-0027``), that is with no wire.
- Scan inputs on the patch's nets whose hold slack at FF lies under ``eco_si_hold_target``
  (35 ps) get a hold cell in front of the pin, from HB1 up to HB4 until the target is met,
  before the resizer's hold repair. A shift path has a whole cycle of setup slack. Run 12's
  last hold miss (-3.7 ps from ``program_flag[109]`` QN to ``program_flag[121]`` SI) read
  +0.3 ps before the round: the round's route took 15 ps off the launching flop's clock leaf,
  and a setup buffer took the flop's functional loads off QN (30 ps faster), neither of
  which the resizer's estimate saw.
- The hold repair keeps off nets within ``eco_route_hold_setup_guard`` (40 ps) of missing
  setup, as in the placement round.
- Before the repair, delay cells that the patch stage added for hold (``hold`` followed by a
  number) come out where their output has under ``eco_route_hold_setup_guard`` of setup
  slack at SS and the path keeps at least ``eco_route_hold_margin`` (15 ps) of hold slack at
  FF without the cell's own delay. Their loads move to the input net, and the cell and its
  output net are destroyed in the database; ``remove_buffers`` stopped with ``GRT-0703``
  inside the incremental global route. On run 15's frozen database the patch stage had put
  an ``HB4xp67`` of 130.7 ps on the path from ``write_word[32]`` into ``u_state_b``, which
  then missed setup by 27.8 ps at sign-off with 65.5 ps of hold slack at FF (run 16). The
  removed cells are listed in ``eco_cells.txt``.
- Before the repair, clock leaves that took new flops are judged on their extracted wires
  against ``clock_slew_limit`` less the slew margin (51 ps at SS). On a leaf over it, the new
  flops more than 15 um from the leaf buffer go, in clusters within 15 um of each other, to
  new buffers of the leaf buffer's master, fed from the net that feeds the leaf buffer. A
  clock net that also drives clock buffers gives all its new flops to new buffers in this
  way, whatever its slew. Each new buffer stands next to the leaf buffer that it relieves,
  where the feeding net already runs. The patch's own split judges on placement estimates,
  which read at most 49.0 ps where the routed leaves read up to 86.1 ps (run 13). Buffers
  at their flops' centres doubled the feeding nets' wire and made the other leaves under
  them 4 to 11 ps later, and ten new flops on the predictor's level-1 clock net made a
  frozen launch 21.8 ps later (run 17).
- Before the repair too, each net on the patch's list whose extracted slew is over the
  library's 320 ps less the margin takes a ``BUFx4`` at the driver's pin, which the repair
  may size, where the driver is frozen or cannot change flavour (a flop, or a cell without a
  same-width SLVT twin). The resizer's own answer, a bigger driver, is taken back where a
  frozen cell's width differs, and its estimate of the net then passes (run 13: 349.4 ps at
  sign-off on a net whose 23.6 fF of routed wire it estimated at 13.3 fF). A new flop's net
  was left to the Vt step until run 18, where the flop's hold slack, moved by the new clock
  leaves, made the step refuse its swap (362.6 ps at 11 pins at sign-off).
- Both edits come after the incremental global route has started, so that it routes the nets
  they make. The new leaves have no wire in this round's timing (the estimator leaves nets
  edited in the database alone); the extraction after the route has them.

Last setup misses
-----------------

``eco/flow/vt_swap.tcl`` reads the repaired, routed database with its own extraction. Each
round takes the paths that miss setup at SS by less than 10 ps and swaps every LVT gate on
them for its SLVT twin, which has the same footprint and pins, so no wire changes and the
extraction stays valid. A gate whose pins have under 20 ps of hold slack keeps its flavour.
Flops, clock gates, clock buffers and macros are left alone.
The step first reports the worst slew, the pins over 320 ps and the worst clock-pin slew at
SS on the extracted wires, and again after its swaps, so that the routed result is judged
before any swap. Before the setup rounds, each LVT driver of a signal net whose worst pin slew at SS is over
the 320 ps limit less the repair round's slew margin (272 ps) takes its SLVT twin, flops
included, under the same hold guard. On run 15's frozen database the round's repair had left
351.9 ps at 10 pins on the ``QN`` nets of three new ``program_flag`` flops, which it had judged
on its wire estimate (run 16). On run 11's hand-run database
one round swapped 376 gates and took the update stage's paths from the latency table
(-48.5 ps, slowed by the ECO's new loads on frozen nets and a macro clock 20 ps later) and
the dispatch unit's (-24.7 ps) over the margin; the paths into the die-state macros, whose
gates were SLVT already, stayed at -79.4 ps.

Last repair on the extracted route
----------------------------------

``eco/flow/fix_route.tcl`` starts from the Vt step's database and the extraction that the
step read, which its swaps leave valid. On run 19's ECO that extraction gave the same worst
slew as sign-off (342.0 ps) and hold within 1 ps (-2.4 ps against -1.4 ps). The stage mends
only what is still near a limit there:

- a signal net whose worst pin slew at SS is over 2% under the 320 ps limit (313.6 ps)
  takes a ``BUFx4`` at its driver's pin, where the driver has at least 60 ps of setup slack
  at SS. The Vt step has already given every driver it could its SLVT twin. Tie cells' nets
  are constant and are left out, since sign-off judges no slew on them (the stage's first
  try buffered one at 488.1 ps in its own figures). The frozen layout's worst net, 308.6 ps
  in run 19, lies under the threshold and stays as it is;
- an endpoint under 2 ps of hold at any corner takes a hold cell (``HB1`` to ``HB4``) in
  front of its pin, grown until it has 10 ps on estimates, where the pin has at least 60 ps
  of setup slack at SS. Endpoints of the frozen layout with 6.3 ps at FF stay as they are.

The new cells are legalized with every other cell locked, the touched nets and the signal
nets of cells with a touched pin (as in the repair round) lose their wires and take guides
from an incremental global route, and the repair round's detailed route, extraction and Vt
scripts then run again as they are, in the stage's folder ``fix/``. The stage fails if a cell
that stood before moved, changed or went.

On run 19's ECO database (run 20 call 1) the stage buffered the ``QN`` nets of ``program_flag[59]``
and ``program_flag[102]`` (342.0 and 335.0 ps, setup slack at the driver 271.0 and 286.6 ps;
44 ps on estimates after) and put an ``HB1`` at three scan inputs (-2.4, -1.4 and +1.1 ps).
Five cells and 28 nets: the route took 48 minutes at 6 threads, almost all of it in its first
two passes over the whole die (21.6 and 19.9 minutes), and ended with 0 violations. Extracted
again: setup +15.1 ps, hold +5.2 ps, worst slew 311.0 ps with no pin over; the Vt step then
found nothing to swap. Sign-off then passed (setup +7.3 ps at SS, hold +5.7 ps at FF, worst
slew 311.0 ps; runs/20_eco_fix.rst).

Limits
------

- A removed flop is taken out of its chain, but the chain is not balanced again.
- A new flop with an asynchronous set or reset stops the stage, since it needs a scan mux.
- Macros cannot be added or removed.

State
-----

The stages run end to end from make. From run 11's frozen layout they built an ECO layout that
gives SIGNOFF PASS (run 14 call 2, commit 1f20050: 29 passed, setup +11.7 ps at SS, hold +7.7
ps at FF). From run 15's the ECO missed slack by 3.0 ps of setup and 0.087 ps of hold (run 17,
commit ecd74b4). The frozen flow now gives one layout (run 19), and on it the ECO missed slew
by 22.0 ps at 8 pins and hold by 1.4 ps at one endpoint. The last repair on the extracted
route mended both on the same database, and sign-off passed (run 20 call 1).

Margins on the extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair round repairs to 30 ps of setup and 15 ps of hold on its own estimates, and the
route then takes a large part of that back. In run 19 the figures were:

.. code-block:: text

   routed patch, extracted                      setup -192.4 ps   hold -4.7 ps
   after the repair round, as it estimates      setup  +30.6 ps   hold +5.1 ps
   after its route, extracted                   setup  -36.8 ps   hold -2.4 ps
   after the Vt step, extracted                 setup  +15.4 ps   hold -2.4 ps
   sign-off                                     setup  +8.8 ps   hold -1.4 ps at FF

and with the last repair on the extracted route on the same database (run 20 call 1):

.. code-block:: text

   Vt step's database, extracted                setup +15.4 ps   hold -2.4 ps   slew 342.0 ps
   after the last repair, as it estimates       setup +15.4 ps   hold +4.6 ps   slew 310.8 ps
   its route, extracted, after the Vt step      setup +15.1 ps   hold +5.2 ps   slew 311.0 ps
   sign-off                                     setup  +7.3 ps   hold +5.7 ps   slew 311.0 ps

The Vt step works on the same extraction as sign-off, and on the same worst path its figures
matched sign-off's to within 0.1 ps of setup (runs 17 and 18). In run 19 sign-off read
+8.8 ps on an input-port path (``disp_ready``) where the step had read +15.4 ps as its worst.
The port budgets count from the mean clock arrival at the registers, which the step's
session, with both corners loaded, may place differently (not traced). So the step's setup
figure is not a bound for port paths. Setup has a margin now, where runs 17 and 18 ended at
-3.0 and +0.7 ps. Hold has none. The hold repair stopped at 5.1 ps on its estimates, short of its
15 ps target, because the guard keeps it off paths near missing setup, and the route took
6.5 ps more. The Vt step cannot mend hold, since a swap only makes a path faster. Nor is
the slew margin of 15% enough for a net that the round edits and routes again: two new
flops' nets went from 161.7 and 271.0 ps on the routed patch to 334.8 and 322.5 ps. The last repair on
the extracted route (above) mends hold and slew on the routed, extracted ECO itself, with
only the touched nets routed again, as the frozen flow's own ECO stage does.

What carries the ECO now is that its last judgement is made on the wires that sign-off
reads. The last stage's extraction gave sign-off's slew to 0.1 ps and its hold within 1 ps,
and the few nets that the stage routes again are extracted and judged once more before
sign-off. The margins left are 9.0 ps of slew (2.8% of the limit), 5.7 ps of hold at FF and
7.3 ps of setup at SS. What the stages do not bound is the input-port setup figure, which
sign-off read 7.8 ps under the Vt step in run 20 and 6.6 ps under it in run 19. The Vt step
swaps to a 10 ps margin on its own figure, so a port path is covered while that gap stays
under 10 ps; the gap's cause is not traced.

- Run 07's database, first cone comparison: sign-off's equiv found 161 differing points,
  setup -179.9 ps at SS, 128 frozen nets lost their wires and the router's check found 1,176
  markers.
- Run 08's database, with the frozen word widths kept: 1,092 sinks whose function changed and
  5,500 cone cells, since the patched synthesis had named 32 frozen registers otherwise
  (``held_data[31:0]`` became ``deadline``) and everything behind them compared as changed.
  The incremental global route of 9,266 nets crashed after an hour.
- Run 10's database, with renamed registers paired by their inputs and clock (36 pairs): 389
  changed sinks, 2,305 cone cells with 530 frozen nets reused. The patch added 2,629 cells
  and removed 1,088, the incremental global route and the detailed route of 5,756 nets ended
  with 0 markers, and no frozen cell moved or changed size. Timing after repair at placement
  was -48.5 ps, but extracted it is setup -1,132.4 ps at SS (363 endpoints) and hold -130.9
  ps at FF (14 endpoints). The worst paths run through nets of a single sink with 67 fF of
  wire, many times their cells' distance, in the predictor and dispatch corner where the
  copied cells sit. Why the routes detour so far was not traced. Slew is over its limit at
  801 pins and the new flops' clock pins see 482 ps, since nothing repairs the ECO after its
  route. Sign-off's equiv also found 5 AHB control registers changed that the comparison
  had passed: the new register widens the address decode by one address, which random
  patterns almost never hit, so every read of ``DIE_FLAG`` ends in an error on the ECO
  netlist.

- Run 11, with the cones proved, the ECO global route's capacity opened and a repair round
  after the route: from run 10's database (8 threads) the patch routed clean, and extracted
  it read setup -99.4 ps and hold +7.3 ps before the repair round. From the clean call's
  frozen database (12 threads) the detailed route stopped on ``DRT-1231`` at
  ``u_control/credit_write_data[4]_reg/SE``, a frozen pin with no access point beside the
  new cells. ``patch.py`` went on past the error, since ``evalTclString`` returns an error
  as text, and the repair round's route stopped on the same pin. The stages after the patch,
  run by hand on the clean route from run 10's database, gave a layout that passes equiv,
  rtl, gatesim, clocks, drc and frozen but misses setup by 79.1 ps (a 26-level carry of the
  suspend addition into ``u_state_b``) and slew at 16 pins.

- Run 12, with the nets on rerouted cells, write clock pads, Vt swaps and (call 2) repair
  margins of 30 ps and 15 ps: built by ``make`` from the frozen database to GDS, the patch
  route clean at 14,966 nets with no ``DRT-1231``. Sign-off fails only on slack: setup
  -10.1 ps at ``u_state_b`` ``wdata_in[31]`` and hold -3.7 ps at one new flop's scan input
  (runs/12_eco_make.rst).

- Run 13, with both hold repairs kept off setup-critical nets, scan hold cells and placement
  estimates in the repair round (call 2, 8568524): setup +9.1 ps and hold +7.8 ps extracted,
  sign-off ``slack`` passes. The scan hold cells' nets had their cells' names, so the
  Verilog netlist was invalid and ten sign-off checks failed with it; slew missed by 26.9 ps
  at 5 pins of a frozen flop's net, probably after the restore of its master (not traced).
  Call 3 (f60ee57) renamed the nets, which cleared those checks (setup +11.0 ps, hold +7.3
  ps), but the second slew pass changed nothing at the 5 pins (349.4 ps), and clock-pin
  slew reached 70.9 ps at TT at 13 new flops (limit 60) (runs/13_eco_guard.rst).

- Run 14, with the clock leaves that took new flops and the nets of frozen drivers judged on
  their extracted wires at the start of the repair round: both of run 13's misses came from
  wires that the placement estimate put at about half their routed length (the frozen
  flop's QN net: 23.6 fF routed, 13.3 fF estimated). Three leaves (54.8 to 86.1 ps at SS)
  gave their far new flops to new leaf buffers at the tree's depth, and 11 nets took a
  buffer at their frozen driver. Call 2 (1f20050): SIGNOFF PASS eudora_sch_eco, 29 passed;
  worst slew 307.9 ps at SS, clock-pin slew 52.8 ps at TT (runs/14_eco_leaves.rst).

- Run 15, the clean call of 4cc2b91 (12 threads), from a frozen database that differs from
  run 11's: the patch routed clean (15,109 nets, 0 markers; setup -152.1 ps, hold +1.1 ps
  extracted), and the repair round reached setup +22.2 ps and hold +7.3 ps as the resizer
  estimates. Its route then stopped on ``DRT-1231`` at ``u_dispatch/credit_count[45]_reg/SE``,
  a flop with no pin on a rerouted net and no changed cell within 2 um, whose scan-enable net
  the router had ripped up. The retry in the same session ended with 5,745 violations, the
  count at which the first attempt had stopped, and the stage failed. The retry after a
  router error does not work in one session (inferred, not traced); a probe ran the same route
  in a new session from a database written just before it, with the scan-enable net
  rerouted from the start, and it converged to 0 violations. The stage does not retry so
  yet (runs/15_clean_signoff.rst).

- Run 16, with the route in sessions of its own, on run 15's frozen database (12 threads):
  the first session stopped on ``DRT-1231`` at the same pin as in run 15, and the second,
  with that pin's net routed from the start, converged to 0 violations (2,874 nets, 24.5
  minutes, peak 27.4 GB). Sign-off failed on setup (-27.8 ps through a hold cell of the patch
  stage) and slew (351.9 ps at 10 pins). With the hold cells on setup paths removed and the
  slew swaps (ecd74b4), the same make failed on slack alone: setup -3.0 ps at one endpoint
  on the same path, and hold -0.087 ps at FF from ``scan_in[0]`` into a frozen flop's scan
  input, which had 7.3 ps in the frozen sign-off (not traced) (runs/16_eco_route_sessions.rst).

- Run 17, the clean call of ecd74b4: the same ECO as run 16's last make, to the cell (setup
  -3.0 ps, hold -0.087 ps at sign-off). Both misses come from clock loads on the frozen tree.
  The leaf split of the repair round put each new leaf buffer at the centre of its flops, up
  to 35 um from the driver of the net that feeds it; the feeding nets' wire went from 72.8
  to 130.5 um and from 69.7 to 151.5 um, and their other leaves came 4 to 11 ps later at SS,
  among them the leaf of the port register that misses hold. Ten new flops stand on the
  predictor's level-1 clock net, and the leaf of the setup path's launching flop below it
  came 21.8 ps later (runs/17_clean_both.rst).

- Run 18, ``make eco-signoff`` of 3e351e5 on a copy of run 17's build: each new leaf buffer
  next to the leaf buffer that it relieves, and the nine new flops of the predictor's
  level-1 clock net on a buffer of their own. Slack passed (setup +0.7 ps at SS, hold +6.3 ps
  at FF), but 362.6 ps of slew at SS stood at 11 pins on the ``QN`` net of the new flop
  ``program_flag[29]``, whose SLVT swap the hold guard refused. The measure was taken back
  out (b6a07f5) until it comes with a buffer for such a net (runs/18_eco_leaves_beside.rst).

- Run 19, ``make eco-signoff`` of a8b7a03 on run 19's frozen layout (the first from the flow
  without ``optimize_mirroring`` in the repair stage). The routed patch read setup -192.4 ps
  and hold -4.7 ps. The repair round split four clock leaves, one of them the predictor's
  level-1 net, put a buffer at the driver of 34 nets over the slew margin (23 of them new
  program flags' outputs), took 13 hold cells of the patch off setup paths and gave 113
  scan inputs a delay cell. Its route ran in one session with no ``DRT-1231`` (3,330 nets,
  39.5 minutes). Sign-off: setup passes, hold -1.4 ps at ``program_flag[113]`` SI, slew
  342.0 ps at 8 pins of ``program_flag[59]`` and ``program_flag[102]`` (runs/19_one_layout.rst).

- Run 20 call 1, the last repair on the extracted route (fe86367) on a copy of run 19's ECO
  build: two slew buffers and three hold cells, 28 nets routed again (48 minutes at 6
  threads), and SIGNOFF PASS eudora_sch_eco, 28 passed: setup +7.3 ps at SS, hold +5.7 ps at
  FF, worst slew 311.0 ps (runs/20_eco_fix.rst).

- Run 20 call 2, ``make eco-signoff`` of fe86367 on run 19's frozen layout, with the patch
  route ended after iteration 6 (42 markers, 37 minutes against 56): the repair round's route
  took the markers and ended clean, and the last repair found nothing to mend (setup +13.3
  ps, hold +4.6 ps, slew 293.3 ps extracted). Every sign-off check passed (setup +8.0 ps at
  SS, hold +6.2 ps at FF, worst slew 287.1 ps); the verdict was FAIL only on the two pending
  rows that no longer had a miss under them.

- Run 21, ``make signoff`` of b051113 on the frozen layout of the mended RTL: the patch put
  its cells at the means of their neighbours, which packed the predictor's 10 um squares
  west of the latency macros to 72-88%. The repair round's legalizer moved resized cells up
  to 7 um and its route detoured the suspend addition's nets (125 um of wire on a net of
  38 um), so that setup read +30.3 ps estimated and -229.7 ps routed, and sign-off failed on
  setup alone: -166.4 ps into ``u_state_b``'s write data (runs/21_mended_rtl.rst).

- Run 22, ``make eco-signoff`` of 1629aa6 on run 21's frozen layout, with the new cells spread
  by the global placer (target density 0.3, frozen cells locked): the patch routed clean
  after iteration 6 and read setup -33.0 ps extracted, the repair round's route read +14.8 ps
  with no Vt swap and nothing for the last repair, and SIGNOFF PASS eudora_sch_eco, 29
  passed, at 002692c once the pending row was removed: setup +14.8 ps at SS, hold +8.9 ps at
  FF, worst slew 287.2 ps (runs/22_spread_patch.rst).

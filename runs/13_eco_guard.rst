Run 13: hold repair kept off setup-critical nets, and the frozen release run
===========================================================================

Run 12's ECO layout missed sign-off by setup -10.1 ps at one write pin of ``u_state_b`` and
hold -3.7 ps at one scan input. Both causes were read from run 12's databases (build folder
``clean_h``, commit 9792bd1):

- Setup. The placement round's hold repair put ``hold13295`` (``HB4xp67``, 128.8 ps at SS)
  on the net that starts the suspend addition's carry, after ``eco__10447``, for the hold of
  the low bits of ``u_state_b``'s write data, whose write clock the pads delay by some 115 ps.
  Its setup repair had left +20.9 ps; after the hold repair the placement estimate read
  -86.6 ps. The repair round's moves may not remove buffers (that would rewire frozen cells
  on held nets), so it could only resize the cell to a ``BUFx4`` (41.9 ps), and the path
  stayed 10.1 ps short.
- Hold. ``program_flag[109]`` QN to ``program_flag[121]`` SI read +48.4 ps on the extracted
  patch and -3.7 ps after the repair round. In that round a setup buffer took the flop's
  functional loads off QN (clock-to-output 62.5 to 32.4 ps at FF) and the route took 15 ps
  off its clock leaf (wire delay to the clock pin 19.1 to 5.9 ps). The resizer had timed
  the nets it changed on wire load models (``EST-0027``: no wire), and read +8.0 ps.

Changes (commits 53b2522, 0cd609a, 8568524):

- Both hold repairs keep the setup margin (``-setup_margin``) and hold every net on a path
  within a guard of missing setup at SS: 60 ps on placement estimates, 40 ps on extracted
  wires (``hold_setup_guard``, eco/flow/changes.tcl).
- The repair round estimates the nets it changes by placement and keeps the extracted wires
  of the rest (``est::set_parasitics_src placement`` after ``read_spef``).
- Scan inputs of new flops, or driven by new flops, get a hold cell (HB1 to HB4) in front of
  the pin while their hold slack at FF is under 35 ps (``si_hold_cells``). A first version
  took every scan input on the patch's nets and gave over 1,700 cells, mostly to frozen
  flops whose scan nets had only been rerouted; that call was stopped.
- eco/eco.mk signs each stage from the cones on by the previous stage's results, so that a
  note or a later script no longer reruns the 78-minute patch.

Calls
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - call
     - commit
     - result
   * - 1
     - 8568524
     - ``signoff run signoff/eudora_sch.toml --release -j 3`` in ``clean_h`` on run 11's
       frozen build (stages up to date), 53 minutes: ``SIGNOFF PASS eudora_sch: 29 passed;
       not applicable: frozen, antenna, rebuilt, levels, faults``. Record passes (21 of 21).
   * - 2
     - 8568524
     - ``make eco-signoff THREADS=12 FLOW_THREADS=12`` in the same folder (the ECO from
       synthesis; the patch stage 78 minutes, the repair round with extraction and Vt swaps
       about 50): the layout meets setup and hold, but ``SIGNOFF FAIL eudora_sch_eco (not
       signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen,
       power, ir, parasitics, electrical`` (section Call 2). Exit 2.
   * - 3
     - f60ee57
     - the same, from the repair round (the patch's signature unchanged, so the patch stage
       did not run): ``SIGNOFF FAIL eudora_sch_eco`` on electrical and clocks (section Call 3).

.. image:: 13_eco_guard.png

The picture is call 2's ECO layout: macros, cells coloured by unit, the clock trunk and
spine; fill left out.

Call 2
------

The placement round's hold repair kept off 222 nets on 1,531 paths and inserted 113 hold
buffers (run 12: 25), leaving -3.6 ps at one scan input for the repair round; the patch
route rerouted 14,965 nets to 0 violations in 21 router iterations (run 12: 4). The repair
round:

.. code-block:: text

   Routed patch, extracted: setup -164.0 ps, hold 3.5 ps
   ECO scan hold cells: 123
   Hold repair kept off 571 nets on 205 paths under 40.0 ps of setup slack
   After repair, as the resizer estimates: setup 30.8 ps, hold 8.0 ps
   ECO repair: 206 cells added, 86 resized, 38 moved; 625 nets to reroute
   ECO route: 2875 nets rerouted (2669 wires destroyed), 0 unrouted, 0 nets and 0 guides held, 0 violations
   Before the swaps, extracted: setup -71.4 ps, hold 7.8 ps
   Vt round 1: 63 paths under 10.0 ps, 374 gates swapped
   After the swaps, extracted: setup 9.1 ps, hold 7.8 ps

The ECO report (eco/flow/report.tcl, fresh session, extracted): cells added 3,046, removed
1,114, resized 276, moved 0; nets rerouted 13,389; 0 router markers; setup +9.1 ps at SS and
hold +7.8 ps at FF, no failing endpoint. Sign-off agrees: ``slack`` passes (45 of 45),
setup +9.14 ps at SS, hold +7.79 ps at FF; routing, drc, lvs, placement, clocks (clock-pin
slew 58.8 ps, port skew 23.7 ps) pass too.

It fails for two causes:

.. code-block:: text

   error run: yosys exited with 1: .../layout/final.v:67336: ERROR: Cannot add cell `\eco_si_hold13538' because a signal with the same name was already created
   fail SS: 120 of 65853 loaded nets have no or partial parasitics (unrouted or open?): eco_si_hold13579, ...
   fail slew/func/SS: 5 pins over; worst u_dispatch/eco__21586_/A 0.3469 ns (at most 0.32), u_dispatch/place11083/A 0.345 ns (at most 0.32)

- ``insert_buffer`` named each scan hold cell's net after the cell (``-buffer_name`` and
  ``-net_name`` were both ``eco_si_hold``, and the counter is shared). Verilog cannot hold
  a net and a cell of one name in a module, so every check that reads the final netlist
  stopped (gatesim, equiv, rtl, structure, crossings, frozen, power, ir), the SPEF's 120
  such nets matched nothing (parasitics), and the own scan flush could not compile it.
- Five pins on the net of the frozen flop ``u_dispatch/judge_lateness[12]_reg`` (QN, an
  ``SDFHx1``, to an ECO gate, a placement buffer, a frozen gate and a scan input) see 342 to
  347 ps of slew at SS, against 320. The likely cause, inferred and not traced: the repair
  round's slew pass resized the frozen flop to a wider master, and the restore of frozen
  masters took that back (23 cells got their master back in that round).

Call 3 renames those nets (``<cell>_net``) and runs a second slew pass after the restore that
may only buffer: the restored cells and the untouched nets are held, and any frozen cell that
it resizes to another width gets its master back again (commit f60ee57).

Call 3
------

.. code-block:: text

   Second slew pass: frozen cells given their master back: 0
   Scan hold nets renamed: 120
   ECO repair: 208 cells added, 86 resized, 38 moved; 628 nets to reroute
   ECO route: 2890 nets rerouted (2682 wires destroyed), 0 unrouted, 0 nets and 0 guides held, 0 violations
   Before the swaps, extracted: setup -69.1 ps, hold 7.3 ps
   After the swaps, extracted: setup 11.0 ps, hold 7.3 ps
   Vt swaps: 301 gates, 16 refused for hold

ECO report: cells added 3,048, removed 1,114, resized 249, moved 0; nets rerouted 13,384; 0
router markers; setup +11.0 ps, hold +7.3 ps. Sign-off read the netlist this time: equiv,
frozen, parasitics, structure, crossings, slack (45 of 45), power and the rest pass, and two
checks fail:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst u_dispatch/eco__21586_/A 0.3494 ns (at most 0.32), u_dispatch/place11083/A 0.3475 ns (at most 0.32)
   fail slew/func/TT: 70.884 ps (at most 60), u_predictor/program_flag[57]_reg/CLK; 13 of 9992 pins over

The second slew pass added two buffers elsewhere and nothing on that net, so the restore of a
frozen master is not its cause; the net's driver was not traced in this run. The clock-pin
slew is new: call 2 read 58.8 ps. The new program-flag flops' clock leaves were rerouted by
this round's route, and no step checks a leaf's slew after it. The verdict:

.. code-block:: text

   SIGNOFF FAIL eudora_sch_eco (not signed off): 27 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

The own checks that ``make eco-signoff`` runs after it (scan flush, reset, layout figures)
had not ended when this record was written, and are not reported for this call.

Frozen release run (call 1)
---------------------------

``signoff run --release`` passed every release bar on the frozen design: 29 checks pass,
record 21 of 21. Mutants at a release count the design's own bench alone: 30 of 30 of all,
and 15 of 20 of control (75%, bar 70%). The parked-order survivors 100, 103 and 108 are
caught by ``test=release_worst``, which runs as a second bench since design.json holds
twelve runs (doc/verification.rst, Coverage and mutants); the normal run reads 90% of
control with it. The own clock check still fails on insertion (runs/11_clean_call.rst), which
the release bars do not judge.

Views
-----

``make -f flow/views.mk views-one VIEWS_NAME=eudora_sch_eco VIEWS_INPUT=build/eco/flow
FLOW_THREADS=2`` wrote call 2's GDS, netlist, LEF, Liberty at SS, TT and FF (a session
each), SPEF and both SDCs in 5 minutes. They are views of a layout that failed sign-off, and
the netlist is the one with the clashing names.

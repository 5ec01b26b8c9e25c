Run 08: clean rebuild of the current RTL, and its whole sign-off
================================================================

The first layout of the RTL after the parked-order change, with the designed clock tree, the
scan re-stitch by clock leaf and the M8 strap fix. ``make signoff`` started in a fresh clone
of commit d11a2e2 (flow inputs as in 8653172) and was stopped twice, once when the machine
ran out of memory in detailed routing and once in the ECO stage, whose check wanted a router
report that a round with nothing to mend does not write. Each stop was resumed with ``make
signoff`` after a pull, the second time at b3f7997, which fixed the check. Make reran only the
stages whose inputs had changed, but the run is not one clean call, so it does not close the
design. Its sign-off run is ``signoff run signoff/eudora_sch.toml -j 6 --record`` in that
clone (outside the project folder, so the lock check had nothing to compare).

.. image:: 08_clean_rebuild.png

Stages
------

.. code-block:: text

   stage                          setup WNS           hold WNS    cells    utilization
   placed                                                         64,267   59.6%
   repair (256 hold buffers)      +14.9 ps            +13.9 ps    66,814   61.1%
   global route (55 hold buffers)  +0.7 ps            +13.7 ps    66,869   61.1%
   routed, extracted              +12.4 ps             +7.3 ps
   ECO stage                       nothing to mend, no cell touched

Global route had no overflow, and the detailed router ended with 0 markers.

Sign-off
--------

``SIGNOFF FAIL eudora_sch (not signed off): 23 passed; failed: gatesim, routing, lvs,
clocks``. Slack passes at every corner and in both modes (setup +12.4 ps at SS, hold +7.3 ps at
FF), as do drc, ir (1.70%), electrical, equiv, rtl, crossings, bench, coverage (99.8% of lines,
99.4% of branches) and mutants (100%, and 90% of control).

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - check
     - finding
     - cause and fix
   * - drc
     - passes, no M8.L.1 marker (run 07: 40)
     - the M8 straps over the macro pins now cover the via-stack landings
   * - routing, lvs
     - ``shorts: VDD to VSS on M8 at 83.150 28.080 um``
     - the same fix extended each strap 100 nm past its pin, and two abutting macros' straps,
       whose ends lie 116 nm apart on rows 96 nm apart, overlapped in 88 places. The overhang
       is 20 nm from 845a35e, which still covers the 7 nm landing.
   * - clocks
     - slew passes (53.1 ps at TT, limit 60); fails only because the pending row for slew
       had nothing left to excuse
     - row removed (6401f6d)
   * - gatesim
     - ``synth/test=reset,seed=6``: a prediction of 904 where 219 was expected at cycle 11,924,
       on the synthesized netlist from every start state; the same run passes on the final
       netlist, in RTL and in every other gate-level run
     - not found. equiv proves the two netlists equal, so the difference lies in how the
       simulation orders events in the synthesized netlist; open

Clock tree, before and after
----------------------------

Run 07 had the builder's own tree from the west pin. This run has the designed trunk,
spine and taps (Physical specification, Clock tree). Figures are sign-off's at SS unless
marked, and the insertion is the own check's, from the flow's extracted report.

.. code-block:: text

                                        run 07    run 08
   latest clock pin, SS (own check)    417.5     395.9 ps   (limit 300)
   mean arrival, sign-off                390.3     398.7 ps
   skew, sign-off                        127.4      54.5 ps
   port-register skew, sign-off           44.4      29.6 ps
   port spread, own check (SS)            27.2      16.9 ps   (limit 30)
   worst clock-pin slew, TT               65.2      53.1 ps   (limit 60)
   clock power, sign-off                  4.05      4.96 mW

The insertion of the latest pin (early arrivals, extracted, SS) splits as 95 ps from the pin
through the port buffer and the first trunk buffer, 126 ps over the second trunk buffer and
three spine levels, 45 ps of branch-balance pads, and 129 ps in the tap buffer and the
builder's three levels below it. Reaching 300 ps would take the tree below the taps down to
one level, which the 1,200 sinks of each tap do not allow at 20 sinks a leaf.
The clock power grew with the BUFx16f trunk and spine and the pads.

Hold cells, before and after
----------------------------

Endpoints under the 15 ps repair margin at FF on the tree-built database, by class, and the
buffers that repair added between the tree and the repaired database, each counted once
under the class that most of its endpoints belong to. Run 07's figures are on its own
tree-built database.

.. code-block:: text

   class                      endpoints (worst)       buffers
                             run 07        run 08     run 07   run 08
   scan shift               1,787 (-84.1)  195 (-40.0)  1,772     198
   port                       278 (-31.9)  272 (-29.2)    150     205
   flop to flop               773 (-41.1)  102  (-7.0)    557     125
   flop to SRAM input         407 (-59.5)  234 (-40.8)    288     170
   macro output, crossing       0            0              0       0
   not attributed                                          16      13
   total                    3,245          803          2,783     711

Repair's own log counts 256 hold insertions and global route 55 (run 07: 2,909 in all). The
scan re-stitch by clock leaf removed most of the shift paths, and the balanced tree removed
most of the flop-to-flop class, whose cause in run 07 was a heap-level gated branch 58 ps
early. The port class stays, since its inputs come with a minimum delay of 0.

Own checks
----------

Utilization 61.1% (limit 70), SLVT 1.8% (limit 32), no control output unknown after reset,
16 of 16 chains flushed on the final netlist, every bad input rejected. The clock check fails
on insertion (395.9 ps at SS against 300).

What this run did not settle
----------------------------

- One clean call: the stops above.
- The short, fixed in the grid settings and not yet seen by a sign-off run.
- The gate-level miss on the synthesized netlist.
- The late change: its cone copy found 548 registers of the patched netlist without a match,
  because Yosys had merged read ports of ``record_key``, ``record_index`` and the miss
  queue's ``data`` into wide words there and not in the frozen netlist. Synthesis of the
  frozen design without any port merging keeps the names, but closed 35 ps short at global
  route (and 61 ps short with the arrays mapped ahead of synthesis), so the frozen flow keeps
  synth's own steps and the ECO synthesis keeps those three arrays word-wide
  (eco/flow/synth.tcl). The patched netlist's registers then match the frozen names but for
  the new and removed ones and four unnamed flops.

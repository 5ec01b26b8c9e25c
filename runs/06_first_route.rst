Run 06: first routed database and whole sign-off run
=====================================================

RTL of commit de63ec0 (unchanged since), flow of commit 1d4ba13 with one fill setting added
(fill cells of both Vt flavours), in a scratch folder from the placed and stitched database of
run 05. This is the first database that went through detailed routing to GDS, and the first
whole ``signoff run`` on it. The grid is still the one of run 05.

.. image:: 06_first_route.png

Clock tree
----------

Three trees were built from the same stitched database and compared before any repair.

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - port-register spread (ps)
   * - macros hung on the register tree (run 05)
     - -89.7 / -2,370
     - -164.0
     - 58.9
   * - macros on the builder's macro tree, clusters of 20 within 25 um
     - -41.0 / -120
     - -95.2
     - 55.1
   * - the same with ``-balance_levels``
     - -41.0 / -120
     - -95.2
     - 55.1

Hung on the register tree, the macros were clocked 100 ps after the flops, which made both the
worst setup path (a store read) and the worst hold (register-file inputs). On the builder's
macro tree they come about 10 ps before the flops. The second tree was kept.

The worst hold paths were scan shift paths (``SI``) between flops of different clock-gate
branches. Hold repair with buffers alone had stalled in run 05. With the kit's HB delay cells
allowed for hold repair only, it took 63 s and 453 cells.

.. code-block:: text

   stage                         setup WNS / TNS    hold WNS    overflow
   tree, repair (placement est.)   -4.0 / -7.6 ps     +9.8 ps
   global route, before repair    -25.1 ps            -5.5 ps
   global route, after repair      -1.7 / -1.7 ps     +4.3 ps    0
   routed, extracted (6_final)     +4.7 / 0 ps        -8.5 ps

Routing
-------

With the kit's layer adjustment of 0.25 on every layer, run 05's database put 119,000 um of
its 421,000 on M2, and the detailed router's first pass left 17,961 markers, 6,027 of them
end-of-line keep-out on M2, in 19 minutes. With 0.5 on M2, 0.35 on M3, 0.2 on M4 and 0.15
above, the first pass left 15,506, and the router finished clean in 40 minutes on 8 threads.

.. code-block:: text

   iteration      0       1      2     3    4    5    6
   markers   15,506   1,637    907    11    3    3    0

Sign-off
--------

``signoff run signoff/eudora_sch.toml -D build=<scratch folder> -j 8``, 12 minutes:

.. code-block:: text

   SIGNOFF FAIL eudora_sch (not signed off): 17 passed; failed: coverage, structure,
   crossings, ir, slack, clocks, electrical, sdc, record; open: bench, mutants, gatesim

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause, and the fix for the next run
   * - drc, lvs, routing, equiv, rtl, macros, grid, power, placement, parasitics
     - pass
     - drc ran on 70 of the die's 350 windows; power 92.5 mW, of which 81.7 mW macros
   * - slack
     - hold -8.5 ps at FF, 20 endpoints
     - routing cost 13 ps of hold against global route; repair there keeps 25 ps
   * - clocks
     - clock-pin slew 69 ps at TT (limit 60), 12 pins; port skew 43.9 ps passes
     - leaf drivers of slow branches are sized up after the tree
   * - electrical
     - 12 ports meet logic with no buffer
     - ``buffer_ports`` at placement, a buffer on every ``scan_in``
   * - sdc
     - scan ports have no functional budget in the limits
     - an own ``[[timing.port]]`` entry at the SDC's values, with its reason
   * - structure
     - 33 unread inputs
     - ``cmd_data[127:96]`` (not kept, by the interface) and ``htrans[0]``, listed with reasons
   * - crossings
     - 87 crossings with no entry
     - the toggles, the resets and the held data are listed, as the specification's crossing list
       gives them; the ``hclk`` chain's scan ports are timed on ``hclk``
   * - ir
     - 5.6% per rail, heap end, fed over the M9 straps as pins
     - the new grid and the bump positions as ``power.sources``
   * - coverage, mutants, gatesim, bench
     - error or open
     - the listed run ``test=parked_deadline`` fails, so neither coverage nor mutants can draw
   * - record
     - error
     - the final run is made with ``--record``

Clock figures from the same run: latency 389 ps at SS, 301 ps at TT, 254 ps at FF (mean
arrival); skew 125 ps; port-register skew 43.9 ps. The flow's own report on the extracted
database reads 419 ps of insertion at SS and a port-register spread of 25.6 ps.

Not run: the scan flush and the own checks on this netlist (they were written after it).

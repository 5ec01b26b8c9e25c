Run 07: the frozen design to GDS, and the whole sign-off
=======================================================

RTL freeze at commit 0b666da (RTL unchanged since de63ec0), outline fixed in
flow/config/outline.tcl. ``make`` built ``build/flow`` from an empty folder through detailed
routing with the scripts of commit 0b666da. The ECO, fill, final database and GDS were then
made with the scripts of commit e34853d, run by hand in the same order as make runs them,
because a settings edit after routing (ECO margins in flow/config/route.tcl) would have sent
make back to global route. The sign-off run is ``signoff run signoff/eudora_sch.toml -j 10
--record``, with the configuration of commit e34853d (the M8.L.1 row of signoff/pending was
added after it).

.. image:: 07_freeze.png

Stages
------

.. code-block:: text

   stage                          setup WNS / TNS     hold WNS    cells    utilization
   placed, ideal clocks            +25.4 / 0 ps        -20.3 ps   55,219   55.4%
   tree                            -41.0 / -171 ps     -88.8 ps   56,726
   repair (2,783 hold cells)        -1.3 / -4.5 ps     +14.6 ps   59,509   57.5%
   global route, before repair     -43.4 ps             +4.6 ps
   global route, after repair       +2.0 / 0 ps         +8.2 ps   59,713   57.6%
   routed, extracted                +7.4 / 0 ps         -0.8 ps
   ECO (two Vt swaps)               +7.4 / 0 ps         +0.5 ps   59,713   57.6%

Global route had no overflow (M2 46.6%, M3 38.7%, M5 12.3%, M7 1.2%). The detailed router
went from 18,060 markers to 0 in six iterations and 52 minutes on 8 threads, with 429,631 um
of wire. The denser grid costs routing: run 06 started from 15,506 markers and took 40
minutes.

A hold margin of 25 ps at the repair stage inserted 5,229 hold cells, and one of 25 ps at
global route found 7,896 endpoints and did not finish a pass in 30 minutes, so the margins
are 15 and 15 ps. Routing still cost 0.8 ps of hold on two scan shift paths. The ECO stage
swapped the launching clock drivers of both from SLVT to LVT, which changes no wire.

The first pass of this run wrote the database after extraction in the ECO stage, and
extraction drops the router's patches. Sign-off then found 13 patches of the database missing
from the GDS, and thousands of drc markers (V1.M2.EN.2, M2.S.6, M3.S.6) where they were
missing. The ECO now applies its changes to the routed database in a session of its own.

Clocks and power, from the flow
-------------------------------

.. code-block:: text

   clock  corner  port registers  mean_ps  spread_ps   latest pin
   clk    ss             852       379.8      27.2       417.5 ps
   clk    ff             852       248.9      24.4       284.3 ps
   hclk   ss              84        95.5       1.7        97.1 ps

   static drop, flow estimate at the bump sources: 1.65% (VDD), macros at Liberty plus locked

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL eudora_sch (not signed off): 22 passed; failed: drc; open: bench, coverage,
   mutants, gatesim, clocks

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - passes: setup +7.4 ps at SS, hold +0.5 ps at FF, both modes, every corner
   * - ir
     - passes: 1.70% (11.9 mV) at the 392 bump points a rail, power 92.6 mW of which 81.7 mW
       macros (Liberty plus the locked powers)
   * - lvs, routing, equiv, rtl, crossings, electrical, sdc, structure, grid, power, macros
     - pass; 0 router markers, 429,632 um of wire
   * - drc
     - fails on M8.L.1 alone: 40 markers in 70 of the die's 350 windows, all else clean (56,637
       markers in rules that stock blocks break too are not judged). A macro-pin via stack's M8
       landing ends 7 nm past the strap over the pin (x = 117.329 against 117.336 um at the
       first marker), a 40 nm sliver. Listed; the straps must start at the landing's edge.
   * - clocks
     - open: 65.2 ps of slew at TT at 6 pins of one heap-level branch (limit 60); latency 390 ps
       at SS, skew 127 ps, port skew 44.5 ps passes
   * - bench, gatesim, coverage, mutants
     - open: only ``test=parked_deadline`` fails, in the bench and on both netlists, and it
       keeps coverage and mutants from being measured

On a copy of design.json without ``test=parked_deadline``, outside the repository, coverage
reads 944 of 946 lines and 514 of 517 branches, and a mutant draw catches 30 of 30 and 18 of
20.

Own checks
----------

.. code-block:: text

   check_reset_x: no control output is X or Z after reset
   check_layout_figures: utilization 57.6% (limit 70), SLVT 1.5% (limit 32): within its bars
   check_clock_spread: FAIL insertion delay of clk at ss is 417.5 ps, over 300 ps
   scan_flush: 16 of 16 chains pass, 115 s (15 of 564-565 flops on clk, 1 of 99 on hclk)

The insertion miss is listed in signoff/pending under ``clock_insertion``.

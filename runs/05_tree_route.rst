Run 05: scan chains, clock tree and global route
================================================

RTL of commit de63ec0. The stages after placement (scan stitching, clock tree, global route,
power analysis) ran from scripts that were still being written, committed with this record.
Detailed routing was not started, because timing after the tree was far from met.

.. image:: 05_tree_route.png

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS (ps)
     - FF hold WNS (ps)
     - utilization
     - cells (taps included)
     - SLVT
   * - placement, ideal clocks
     - +25.4 / 0
     - -20.3
     - 55.4%
     - 54,820
     - 0.0%
   * - clock tree, placement parasitics
     - -93.3 / -1,130
     - -140.2
     - 56.4%
     - 56,299
     - 1.3%
   * - global route
     - -140.9 / -5,972
     - -142.0
     - 56.4%
     - 56,299
     - 1.3%

Scan. 16 chains stitched by placement: 15 on ``clk`` of 564 or 565 flops and one on ``hclk``
of 99, so no chain crosses a clock and no lockup latch is needed. Every element inverts (the
kit's scan flop has only QN). No chain ends on a synchronizer's first stage.

Clock tree. The stock builder with SLVT buffers, clock wires estimated on M5, and the macros'
clock pins hung on the register tree through one buffer each.

.. code-block:: text

   clock  corner  registers    mean_ps     min_ps     max_ps spread_ps
   clk    ss            877      420.2      369.1      637.4     217.2
   insertion_ps              560.0   (limit 300)
   port_spread_ps            217.2   (limit 30)
          637.6 network latency u_heap/g_level[9].g_macros.u_keys.g_rf_128_split.u_rf_low.u_macro/rclk

The macros are clocked about 100 ps after the flops, which makes both the worst setup path (a
command-store read) and the worst hold (heap register-file inputs). The builder also puts the
13 clock gates on a small tree of their own, 200 ps apart from the free branches. Hold repair
over 2,665 endpoints had not finished a pass after 20 minutes, so it was switched off for this
run. The plan's trunk along the strip's centre is the fix, and it is not built yet.

Global route. No overflow on any layer, 522,347 um of wire. Signals use M2 to M7 (M1 holds
the cell pins and rails), clocks M4 to M7, supplies M8 and M9.

Static drop, estimated. ``analyze_power_grid`` on the global-route database at SS, with
default activity (125 mW, of which 59 mW for the macros by their Liberty, against 22.6 mW at
the locked powers), fed from an assumed bump array (two rows, each rail's bumps 50 um apart,
16 um pads, 14 bumps a rail, points every 4 um along the M9 straps under each pad):

.. code-block:: text

   rail   worst drop   of 0.7 V
   VDD    77.2 mV      11.0%
   VSS    65.7 mV       9.4%

The worst lies at the heap end in the macro row, on the M1 rails. The grid has M9 straps of
1.2 um at 4.8 um pitch and M8 only over the macros, and it is far from the 2% of the
requirements (finding DR-11). This figure is an estimate: default activity, SS Liberty for the
macros, and an assumed bump array, since no document gives the chip's bump positions.

Not run: detailed routing, fill, GDS, DRC, LVS, the sign-off run.

Run 02: five heap levels in flops, synchronous resets
=====================================================

RTL of commit 0e8960b (``HEAP_FLOP_LEVELS`` = 5, 18 macros), flow as committed in ca0f187.
Synthesis gave 47,791 cells and 6,391 um2 of cells. The core is 345.6 x 86.4 um at the 52%
start, and placement ended at 55.7%.

.. image:: 02_heap5.png

.. code-block:: text

   cells                     55902      (3,987 of them taps)
   flops                      8546      (8,483 scan, 63 behind a scan mux)
   slvt_pct                    1.4
   setup_wns_ps             -254.8
   setup_tns_ps            -3828.0
   hold_wns_ps               -21.6
   Startpoint: credit_return[8] (input port clocked by clk)
   Endpoint: u_dispatch/reentry_head[2]_reg
     560.0  560.0 v input external delay
                            1451.5   data arrival time   (28 cells)

.. list-table::
   :header-rows: 1

   * - unit
     - placed cells
   * - ``u_heap``
     - 19,949
   * - ``u_dispatch``
     - 9,857
   * - ``u_intake``
     - 9,490
   * - ``u_predictor``
     - 6,638
   * - ``u_control``
     - 3,123
   * - ``u_cmd_store``
     - 1,523
   * - ``u_timebase``
     - 410
   * - ``u_completion``
     - 324

The densest region is the predictor's north band at 48.8%, and the heap bands lie between
24% and 48%, so no region is near the 60% of finding DR-10.

Cause. Every failing path starts at an input port. ``credit_return`` arrives 560 ps into the
cycle and went through 28 cells of re-entry selection (-255 ps), and ``disp_ready`` reached
``cmd_ready`` through the pop and insert arbitration (-134 ps). Register-to-register paths met,
the worst by 25 ps (the predictor's transfer-time product into its write word), and the
die-state loop by 27 ps.

Fix. Register ``credit_return`` at the port and take ``disp_ready`` off the long path (run 03).
Hold (-22 ps at FF, ideal clocks) is left to repair after the clock tree.

Not checked in this run: routing, grid DRC, IR drop, the clock tree.

Run 01: first placement, six heap levels in flops
=================================================

The first full-size synthesis and placement, with ``HEAP_FLOP_LEVELS`` = 6 (17 macros), at
800 MHz from the start. The RTL was the working tree just after commit 6efdf2c, with the heap
already partly reworked there, so the figures describe that tree and no commit exactly.

.. code-block:: text

   cells                     64835      (4,620 of them taps)
   flops                      9369
   u_heap                    28469
   setup_wns_ps             -323.7
   Endpoint: u_heap/g_level[2].g_pair.u_counts.free_slots[10]_reg
             (recovery check against rising-edge clock clk)

Cause. The heap's 2,088 node keys and free-slot counts had asynchronous resets
(``DFFASRHQNx1``). The kit has no scan flop with an asynchronous reset, so each needed a scan
mux, and the reset net to all of them formed the worst path (recovery). The counts also
reset only on a reset edge, which a gate-level run that starts in reset never gives.

Decision. Every heap flop moved to a synchronous reset or none, and the counts and keys are
now read by the stage above, which removed a multiplexer per node (15% fewer heap cells).
With 60,215 placed cells at six levels and about 4,000 fewer at five, ``HEAP_FLOP_LEVELS`` = 5
comes nearest the planned 50,000 placed cells, so we set it (18 macros, run 02).

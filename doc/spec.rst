Eudora-SCH specification
========================

Eudora-SCH is the command scheduler of an enterprise SSD controller with 16 flash channels of
8 dies each (128 dies). It gives every accepted command a predicted completion time from
per-die latency tables and per-die state, keeps it in a 1,023-node min-heap keyed on its
deadline, and dispatches the earliest deadline first while the command's channel has credits.
At dispatch the completion is predicted again, and a miss warning goes back to the command
processor when that prediction passes the deadline. Completions from the channel sequencers
correct the die state.

The block is one flat ASAP7 design, ``eudora_sch``, clocked at 800 MHz, with 18 SRAM macros.
The number of heap levels in flops, ``HEAP_FLOP_LEVELS``, may be 5 or 6. Each level moved
into a register file adds one macro and leaves capacity and rate unchanged. We chose 5 from
the cell counts of the first synthesis and placement, as the size section derives.
What is seen at the ports and registers is in doc/interface.rst, which this document does not
repeat. This document is the plan of the implementation: units, pipelines, memories, clocks,
floorplan, power grid and test.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - contents
   * - ``sch_intake``
     - skid buffer, decode, store allocation from a 1,024-bit free map, admission, deadline
       clamp and key
   * - ``sch_cmd_store``
     - 1,024 entries of 128 bits in 8 ``fakeram_256x64``: four banks of a low and a high macro
   * - ``sch_heap``
     - the 1,023-node min-heap: levels 0 to 4 in flops, levels 5 to 9 in register files
   * - ``sch_predictor``
     - latency tables and die state, each in two mirrored copies, and the die-state update
       pipeline shared by intake, dispatch, completion, sweep, scrub and the register windows
   * - ``sch_dispatch``
     - pop control, store read, credits, parked lists, dispatch prediction, miss-warning
       queue and output register
   * - ``sch_completion``
     - completion skid buffer and the correction request
   * - ``sch_timebase``
     - the tick counter ``now`` and the two-cycle rhythm
   * - ``sch_control``
     - AHB-Lite slave (``sch_ahb``), the crossing to ``clk``, registers and counters
       (``sch_regs``) and the reset synchronizers
   * - wrappers
     - ``sch_sram_256x64``, ``sch_rf_128x64``, ``sch_rf_64x64``, ``sch_clock_gate``,
       ``sch_sync``, ``sch_reset_sync``

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - words used
   * - command store, banks 0 to 3, low and high halves
     - ``fakeram_256x64``
     - 8
     - 256 each
   * - latency tables, copies A and B
     - ``fakeram_256x64``
     - 2
     - 256 each
   * - die state, copies A and B
     - ``fakeregfile_128x64``
     - 2
     - 128 each
   * - heap level 5
     - ``fakeregfile_64x64``
     - 1
     - 16
   * - heap level 6
     - ``fakeregfile_64x64``
     - 1
     - 32
   * - heap level 7
     - ``fakeregfile_64x64``
     - 1
     - 64
   * - heap level 8
     - ``fakeregfile_128x64``
     - 1
     - 128
   * - heap level 9
     - ``fakeregfile_128x64``
     - 2
     - 128 each

The register files have one read and one write port with a bit mask. The SRAMs have one port
and no mask. Read data appear in the cycle after the read. A read on the edge of a write to
the same word returns the old word, so every unit forwards that case. The macros' views are
typical only, so their timing carries a 10% derate and every figure that rests on them is an
estimate.

.. include:: spec_datapath.rst

.. include:: spec_heap.rst

.. include:: spec_predictor.rst

.. include:: spec_control.rst

.. include:: spec_physical.rst

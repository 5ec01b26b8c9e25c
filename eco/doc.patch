--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -117,7 +117,10 @@
 bits 127:96.
 
 Completion (``cpl_data``): bits 21:0 are the actual service time in ticks, bits 24:22 the
-latency class, bits 31:25 the die.
+latency class, bits 31:25 the die. The dispatch prediction already counts the suspend and the
+resume of a suspended program (see Program suspend below). The actual time of a read that
+suspended a program is therefore the read's own time, as for any read, and that of a program
+leaves out the time it spent suspended.
 
 Miss warning (``miss_data``): bits 15:0 are the predicted lateness in ticks, saturated at
 65,535, and bits 31:16 the tag.
@@ -143,7 +146,10 @@
      - 6
      - 7
 
-Classes 2 and 3 are spare. A descriptor with the reserved operation is predicted with them.
+Class 2 holds the die's program-suspend latency and class 3 its resume latency, the same
+for SLC and TLC reads. The reserved operation still selects classes 2 and 3 and is predicted
+from them like any other class, so its prediction has no meaning now, and firmware must not
+use it.
 
 Predictions
 -----------
@@ -164,13 +170,17 @@
    * - dispatch
      - ``p = max(now, bu) + lat + transfer``, then ``bu = p`` and ``vt = max(vt, p)``;
        ``p`` goes out in ``disp_data[127:96]``
+   * - dispatch of a suspended read
+     - ``D = lat[die][2] + lat + lat[die][3] + transfer``, ``p = now + D``, then
+       ``bu = max(now, bu) + D`` and ``vt = max(vt, bu)``; ``p`` goes out in
+       ``disp_data[127:96]``
    * - completion
      - ``c = actual - lat[die][class]`` (signed), then ``bu = max(now, bu + c)`` and
        ``vt = max(now, vt + c)``
    * - scrub
      - each time ``t`` of the die for which bits 31 and 30 of ``now - t`` differ is set to ``now``
    * - sweep
-     - ``vt = bu = now`` and every entry ``= DEFAULT_LATENCY``
+     - ``vt = bu = now`` and every entry ``= DEFAULT_LATENCY``, suspend and resume included
 
 Each operation uses the value of ``now`` in one cycle of its pipeline. For a dispatch that is
 a cycle between its pop and the first rise of ``disp_valid`` for the command, one of the six
@@ -189,10 +199,50 @@
 cycles, later when a visit waits, dies 0 to 127 in turn, so a time never falls more than about
 2^30 ticks behind ``now`` and a recent time is left for the completion to correct.
 
+Program suspend. Each die has a program flag, which is set while a program that started at
+its dispatch is in flight. The dispatch of a program (class 4 or 5) sets it when the die's
+``bu`` is not later than ``now``, so that the program starts at once. A program queued behind
+other work of the die leaves the flag as it was. A completion of class 4 or 5 for the same die
+clears it. No other event changes it: an intake, a dispatch or completion of any other class,
+the scrub, the windows, the sweep and ``hresetn`` all leave it as it was. ``rst_n`` clears
+every flag. A read (class 0 or 1) dispatched while its die's flag is set is a suspended read,
+predicted by the rule in the table above. It starts from ``now``, because the program is
+interrupted, and the program's predicted end in ``bu`` moves out by the whole suspend, read
+and resume. A read dispatched while the flag is clear, and every intake, are predicted as
+before.
+
+* Each read dispatched during one program suspends it on its own. Two such reads in a row are
+  each predicted from the ``now`` of their own dispatch, and ``bu`` takes both addends. The
+  second prediction leaves out the first read, so every read after the first in one program
+  has its prediction and its lateness underestimated. Firmware must take them as lower
+  bounds, because such a read can miss its deadline without a warning.
+* A program and a read of one die are applied in dispatch order. The read is suspended when
+  the program was dispatched first and started at once.
+* An erase and then a program on one die, as in a block reclaim, leave the flag clear, and a
+  read dispatched behind them is predicted behind both.
+* A read dispatched within a few cycles of its die's program completion may take effect
+  after the completion (predicted as before) or before it (suspended, then corrected by the
+  completion). Either outcome is correct. Counted to the rise of ``disp_valid`` with the read
+  from an empty output queue, a completion transferred at ``cpl`` 5 cycles before or later
+  always comes after the read. One transferred 6 or more cycles before comes first when no
+  other completion, intake, window, scrub or dispatch is in the predictor.
+* With two programs of one die in flight, the first completion of class 4 or 5 clears the
+  flag, and later reads of the die are predicted as before.
+* A parked read is predicted at its actual dispatch, against its die's flag at that moment.
+* The flag of die ``DIE_INDEX`` reads in ``DIE_FLAG``. The die window only reads, and no
+  register writes die state or a flag, so firmware can see a wrong flag but cannot clear it.
+  A flag left set by a lost or misclassified completion, or cleared by a duplicated one, stays
+  wrong until the next completion of class 4 or 5 for the die or ``rst_n``. While it is wrongly
+  set, reads of the die are predicted as suspended and can be early by all the work queued on
+  the die, with no warning. A completion of class 4 or 5 whose actual time equals the die's
+  entry has a zero correction, so it clears the flag and moves ``bu`` and ``vt`` at most up to
+  ``now``.
+
 The miss warning. At dispatch the lateness is ``p - deadline`` as a signed 32-bit number,
 against the full deadline of the descriptor. When it is greater than ``MISS_THRESHOLD``, a
 warning with the tag and the saturated lateness joins a four-entry queue towards
-``miss_valid``. A warning and its command leave on their two ports in either order.
+``miss_valid``. A warning and its command leave on their two ports in either order. The
+lateness of a suspended read is taken on its ``p``, suspend and resume included.
 
 Order
 -----
@@ -239,7 +289,8 @@
 after the cycle of its accept, and ``disp_valid`` rises at most 6 cycles after its pop, so at
 most 12 cycles after the accept at the ports (one cycle allows for the even-cycle start of
 heap operations). With contention (pops that win the heap slot, re-entries that hold it,
-predictor requests that wait) a command is eligible at most 68 cycles after its accept.
+predictor requests that wait) a command is eligible at most 68 cycles after its accept. A
+suspended read takes the same cycles as any other dispatch.
 
 Registers
 ---------
@@ -321,6 +372,11 @@
      - RO
      - n/a
      - busy-until of die ``DIE_INDEX``
+   * - 0x034
+     - ``DIE_FLAG``
+     - RO
+     - 0
+     - bit 0 is the program flag of die ``DIE_INDEX``
    * - 0x040 + 4c
      - ``RATE[c]``
      - RW
@@ -372,8 +428,9 @@
 The counters are 32 bits and wrap. A write of any value clears a counter (WC), and an event
 in the same cycle is counted after the clear. A ``LAT_DATA`` write is used by every
 prediction that starts after the write completes; a prediction already in flight may use
-either value. ``DIE_VT`` and ``DIE_BUSY`` are read through the die-state pipeline, so each
-read returns the field as it stood between two operations on that die.
+either value. ``DIE_VT``, ``DIE_BUSY`` and ``DIE_FLAG`` are read through the die-state
+pipeline, so each read returns the field as it stood between two operations on that die. The
+program flags have no counter, and no register writes them.
 
 Reset
 -----
@@ -390,12 +447,13 @@
      - outcome
    * - ``rst_n`` low
      - The main domain clears: heap, store, parked lists, pipelines, queues, counters,
-       registers (to their reset values), credits (to 8) and ``now`` (to 0). ``cmd_ready``,
-       ``cpl_ready``, ``disp_valid`` and ``miss_valid`` are low. Commands held in the block
-       are lost. An AHB access that the ``clk`` side has not acknowledged when ``rst_n``
-       falls, or that starts while the fabric side sees the main domain in reset, ends with
-       ERROR and has no effect. One whose acknowledge is already on its way can still end with
-       OKAY, at most 3 ``hclk`` cycles after the fall (4 when a synchronizer resolves late).
+       registers (to their reset values), credits (to 8), program flags and ``now`` (to 0).
+       ``cmd_ready``, ``cpl_ready``, ``disp_valid`` and ``miss_valid`` are low. Commands held
+       in the block are lost. An AHB access that the ``clk`` side has not acknowledged when
+       ``rst_n`` falls, or that starts while the fabric side sees the main domain in reset,
+       ends with ERROR and has no effect. One whose acknowledge is already on its way can
+       still end with OKAY, at most 3 ``hclk`` cycles after the fall (4 when a synchronizer
+       resolves late).
    * - ``rst_n`` rises
      - The sweep runs for 256 cycles. ``cmd_ready`` and ``cpl_ready``
        rise when it ends. An AHB access started within 4 ``hclk`` cycles after the rise (5
@@ -403,8 +461,8 @@
        until the sweep ends and then completes.
    * - ``hresetn`` low
      - The AHB slave and both sides of the crossing clear; ``hreadyout`` is high and
-       ``hresp`` OKAY. The main domain keeps running and keeps its registers. A write that
-       was in flight takes effect once or not at all.
+       ``hresp`` OKAY. The main domain keeps running and keeps its registers and program
+       flags. A write that was in flight takes effect once or not at all.
    * - ``hresetn`` rises
      - The slave leaves reset through a two-flop synchronizer on ``hclk``, on the second
        rising edge of ``hclk`` after the rise. The master keeps ``htrans`` idle until then, as a
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -34,8 +34,9 @@
    * - ``sch_heap``
      - the 1,023-node min-heap: levels 0 to 4 in flops, levels 5 to 9 in register files
    * - ``sch_predictor``
-     - latency tables and die state, each in two mirrored copies, and the die-state update
-       pipeline shared by intake, dispatch, completion, sweep, scrub and the register windows
+     - latency tables and die state, each in two mirrored copies, the program flags of the
+       dies, and the die-state update pipeline shared by intake, dispatch, completion, sweep,
+       scrub and the register windows
    * - ``sch_dispatch``
      - pop control, store read, credits, parked lists, dispatch prediction, miss-warning
        queue and output register
--- a/doc/spec_control.rst
+++ b/doc/spec_control.rst
@@ -69,7 +69,7 @@
 The legality check runs in ``DECODE`` on the stored address, so the AHB inputs only reach
 the enables of flops and the input budget of half a cycle is kept. An access is legal when
 ``hsize`` is 2, ``haddr[1:0]`` is 0, ``haddr[11:8]`` is 0 and the word address
-``haddr[7:2]`` is 0 to 6, 8 to 12 or 16 to 54. Any other access ends with the two-cycle
+``haddr[7:2]`` is 0 to 6, 8 to 13 or 16 to 54. Any other access ends with the two-cycle
 ERROR from the fabric side alone and never crosses.
 
 Crossing
@@ -116,9 +116,9 @@
      - ``hreadyout`` high and state ``IDLE``, so the data phase ends on the next edge
 
 A register access therefore has a data phase of 7 or 8 ``hclk`` cycles, depending on the
-phase between the clocks. ``LAT_DATA``, ``DIE_VT`` and ``DIE_BUSY`` leave ``C5`` with the
-window request raised and state ``WINDOW``. The request is held until its done, and on that
-edge ``read_data`` is loaded and the acknowledge flips. Each cycle of window latency adds
+phase between the clocks. ``LAT_DATA``, ``DIE_VT``, ``DIE_BUSY`` and ``DIE_FLAG`` leave ``C5``
+with the window request raised and state ``WINDOW``. The request is held until its done, and
+on that edge ``read_data`` is loaded and the acknowledge flips. Each cycle of window latency adds
 1.25 ns to the data phase.
 
 The sequencer takes a request only while ``sweep_busy`` is low. An access that arrives
@@ -160,8 +160,8 @@
    * - ``LAT_DATA``
      - latency table, through the window
      - ``table_request`` with ``table_write`` and bits 15:0
-   * - ``DIE_VT``, ``DIE_BUSY``
-     - die state, through the window
+   * - ``DIE_VT``, ``DIE_BUSY``, ``DIE_FLAG``
+     - die state and program flag, through the window (``die_flag`` in bit 0 of ``DIE_FLAG``)
      - ignored, no window request
    * - ``RATE[c]``
      - gated flops, ``rate[8c+7:8c]``
--- a/doc/spec_datapath.rst
+++ b/doc/spec_datapath.rst
@@ -233,8 +233,9 @@
    * - P3
      - the predictor works. The command is held in one register through P3 and P4.
    * - P4
-     - ``dispatch_done`` with ``dispatch_prediction``. The command with its prediction is
-       pushed into the output queue, and ``lateness = prediction - deadline`` is registered.
+     - ``dispatch_done`` with ``dispatch_prediction`` and ``dispatch_suspend_resume``. Their
+       sum is the prediction. The command with its prediction is pushed into the output
+       queue, and ``lateness = prediction - deadline`` is registered.
    * - P5
      - ``disp_valid`` when the output queue was empty. The warning is judged from the
        registered lateness and pushed into the miss queue.
--- a/doc/spec_predictor.rst
+++ b/doc/spec_predictor.rst
@@ -1,10 +1,10 @@
 Predictor, completion and time base
 ===================================
 
-The predictor (``sch_predictor``) keeps the latency tables and the die state, and applies every
-change of die state through one update pipeline. The completion unit (``sch_completion``) takes
-completions from the port and hands them to the predictor. The time base (``sch_timebase``)
-counts ``now`` and gives the two-cycle rhythm flag ``even``.
+The predictor (``sch_predictor``) keeps the latency tables, the die state and the program
+flags, and applies every change of die state through one update pipeline. The completion unit
+(``sch_completion``) takes completions from the port and hands them to the predictor. The time
+base (``sch_timebase``) counts ``now`` and gives the two-cycle rhythm flag ``even``.
 
 Memories
 --------
@@ -36,6 +36,10 @@
 bits ``16*class[1:0]`` upwards. A die-state word holds ``vt`` in bits 31:0 and ``bu`` in bits
 63:32 at address ``die``. Die-state writes always carry the whole word with a full mask.
 
+Class 2 holds the die's suspend latency and class 3 its resume latency. Both lie in word
+``{die, 0}`` with the read classes 0 and 1, so the latency word that a read's dispatch reads
+already carries the three entries its prediction needs.
+
 The update pipeline
 -------------------
 
@@ -54,12 +58,19 @@
        the next cycle are compared here and registered.
    * - U
      - Update. The read word, or a newer word from the pipeline, is selected and the new ``vt``
-       and ``bu`` are computed. The dispatch prediction and the die-window result are
-       registered at the end of U.
+       and ``bu`` are computed. The program flag of the die is read, and
+       ``SR = lat[die][2] + lat[die][3]`` is added from the latency word beside it. A
+       suspended read takes the ``now`` sum in the final prediction mux. The dispatch
+       prediction, ``SR``, the suspension, the start decision of a program and the die-window
+       result with the flag are registered at the end of U. A program completion clears its
+       flag on that edge.
    * - W
-     - Write of the new word to both copies. A dispatch takes ``vt = max(vt, p)`` here.
+     - Write of the new word to both copies. A suspended read first adds ``SR`` to ``bu``. A
+       dispatch then takes ``vt = max(vt, bu)`` with its new ``bu``. A program that starts at
+       once sets its flag on the edge that ends W. For a dispatch this cycle is P4, where the
+       dispatch unit adds ``SR`` to the prediction before the lateness subtract.
    * - W1
-     - The written word is held one more cycle for forwarding.
+     - The written word, with ``SR`` in ``bu``, is held one more cycle for forwarding.
 
 Every operation uses ``now`` of its cycle R. The results at the ports are as follows.
 
@@ -73,7 +84,10 @@
      - cycle R + 2 (two cycles after ``dispatch_request``), from flops
    * - ``intake_grant``, ``completion_grant``
      - one cycle, in cycle R + 1, from a flop; the request may change in the cycle after
-   * - ``die_done``, ``die_vt``, ``die_busy``
+   * - ``dispatch_suspend_resume``
+     - cycle R + 2, the registered ``SR`` gated by the registered suspension (0 for every
+       other dispatch)
+   * - ``die_done``, ``die_vt``, ``die_busy``, ``die_flag``
      - cycle R + 2, from flops
    * - ``table_done``, ``table_read_data``
      - two cycles after the copy B read of the window, or in the cycle after the last of its
@@ -94,14 +108,20 @@
    * - intake
      - ``vt = max(now, vt) + L``
    * - dispatch
-     - ``p = max(now, bu) + L``, ``bu = p``, ``vt = max(vt, p)``
+     - ``p = max(now, bu) + L``, ``bu = p``, ``vt = max(vt, bu)``
+   * - dispatch of a suspended read
+     - ``D = lat[die][2] + L + lat[die][3]``, ``p = now + D``, ``bu = max(now, bu) + D``,
+       ``vt = max(vt, bu)``
    * - completion
      - ``c = actual - lat[die][class]`` (signed), ``bu = max(now, bu + c)``,
        ``vt = max(now, vt + c)``
    * - scrub
      - each of ``vt`` and ``bu`` whose ``now - t`` has bits 31 and 30 different is set to ``now``
    * - die window
-     - returns ``vt`` and ``bu`` and writes nothing
+     - returns ``vt``, ``bu`` and the program flag and writes nothing
+
+A dispatch of class 4 or 5 also sets the program flag of its die when the program starts at
+once, and a completion of class 4 or 5 clears it (see Program flags below).
 
 The intake and the completion read their latency word one cycle ahead of admission, so ``L`` and
 ``c`` are ready in registers when U needs them. The dispatch cannot do that, because its die,
@@ -254,6 +274,18 @@
 is never a source. A dispatch in W is never a source for the next cycle's operation on its die,
 by the admission rule above, and an assertion checks it.
 
+The W register holds a suspended read's ``bu`` without ``SR``, and ``vt`` before the maximum.
+Only the memory write and W1 carry the finished word. This is safe because the W register
+forwards only to the next cycle's operation on its die, and a dispatch in W is never that
+source.
+
+The program flags need no forwarding. A completion clears its flag on the edge that ends its U,
+and the next operation on the die reaches U at least one edge later. A program sets its flag
+on the edge that ends its W, and the next operation on the die reaches U at least two cycles
+after the program's U, by the admission rule and the two-cycle spacing of dispatches. Either
+way the reader takes the flag from its flop. For the same reason a clear and a set never fall
+on one die in one cycle.
+
 The loop
 ~~~~~~~~
 
@@ -266,7 +298,10 @@
   from registers, so the compare again runs beside ``t + c``.
 * The dispatch adds latency and transfer to ``bu`` through one carry-save row and one adder.
   The multiply depends only on registers and is outside the loop.
-* ``max(vt, p)`` of a dispatch is taken in W.
+* A suspended read changes only the select of the final prediction mux, which then takes the
+  ``now`` sum. The flag, ``SR`` and entries 2 and 3 stay out of the U adders, and the path to
+  the W register is unchanged.
+* ``max(vt, bu)`` of a dispatch is taken in W, after ``SR`` has been added to ``bu``.
 * The adders of the loop are 32-bit Kogge-Stone prefix adders (``sch_predictor_add``).
 
 The longest path in U starts at the copy B read data and ends in the W register: the forwarding
@@ -276,6 +311,175 @@
 1.19 ns required. These figures are estimates, because the macro model is typical only and the
 mapped adders came out partly as ripple chains, and they must be confirmed at placement.
 
+Program flags
+-------------
+
+We keep one program flag per die, 128 flops placed beside ``u_state_b`` and ``u_latency_b``.
+The die-state word has no free bit, so the flags cannot live in the macros. A flag is set
+while a program that started at its dispatch is in flight on the die. A read dispatched to a
+die whose flag is set is predicted as a suspend of the program, the read and a resume.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 66
+
+   * - event on the die
+     - flag
+   * - dispatch of class 4 or 5 (program) with ``bu`` not later than ``now``
+     - set on the edge that ends its W (P4 of the dispatch pipeline)
+   * - dispatch of class 4 or 5 with ``bu`` later than ``now``
+     - unchanged, because the program is queued behind other work of the die
+   * - completion of class 4 or 5
+     - cleared on the edge that ends its U
+   * - intake of any class
+     - unchanged
+   * - dispatch or completion of classes 0 to 3, 6 and 7
+     - unchanged
+   * - scrub, die window, table window
+     - unchanged
+   * - ``rst_n`` low
+     - cleared by the synchronous reset
+   * - sweep
+     - unchanged. It is clear already, and no dispatch or completion runs during the sweep.
+   * - ``hresetn`` low
+     - unchanged
+
+A program starts at once when ``bu`` is not later than ``now``, which is also the case in which
+its ``max(now, bu)`` takes the ``now`` sum. That covers ``bu`` equal to ``now`` and the exact 2^31
+tie. In U the test is bit 31 of ``bu - now`` or ``bu == now``. The equality is compared on the
+forwarded ``bu`` beside the adder, so the start decision is ready with the mux select. It is
+registered as one bit at the end of U and sets the flag at the end of W, so the late decision
+drives one flop and not the enables of 128 flags. A program queued behind an erase, a read or
+another program leaves its die's flag as it was. Reads dispatched while it waits are predicted
+behind it as before, which is conservative.
+
+A dispatch of class 0 or 1 whose flag is set is a suspended read. Its addend is
+``D = lat[die][2] + lat[die][class] + lat[die][3] + size * rate[die[6:3]]``, an 18-bit sum
+(at most 4 x 65,535). The program is interrupted, so the prediction starts from ``now``, and
+the program's end moves out by the whole of ``D``:
+
+* ``p = now + D`` goes out as ``dispatch_prediction + dispatch_suspend_resume``,
+* ``bu = max(now, bu) + D``,
+* ``vt = max(vt, bu)``, taken in W as for every dispatch.
+
+``D`` is never formed as one value. ``L`` (17 bits) enters the existing U row as for every
+dispatch, and ``SR`` (17 bits) is added in W and P4. Each adder carries into the full 32 bits,
+and the existing row keeps its width. The steps and their cycles are as follows.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 12 88
+
+   * - cycle
+     - work for a suspended read
+   * - R (P2)
+     - latency word ``{die, 0}`` read from ``u_latency_b``, die-state read from ``u_state_b``, as
+       for every dispatch
+   * - U (P3)
+     - flag read through a 128:1 mux on the registered die. ``SR = lat[die][2] + lat[die][3]``
+       from the latency word alone. The U row computes ``max(now, bu) + L`` and ``now + L`` as
+       for every dispatch. The flag and the read decode join the select of the final prediction
+       mux, which takes ``now + L``. The ``bu`` path to the W register is unchanged. End of U:
+       ``dispatch_prediction = now + L``, ``bu = max(now, bu) + L`` in the W register, ``SR``
+       and the suspension registered.
+   * - W (P4)
+     - ``bu + SR`` and ``bu + SR - vt`` are formed side by side, the second through one
+       carry-save row, and ``vt = max(vt, bu + SR)`` follows in one 2:1 mux. The word is written
+       to both copies and loaded into W1. In the dispatch unit ``p = dispatch_prediction + SR``
+       goes to the output queue, and the lateness ``p - deadline`` is taken through one
+       carry-save row of prediction, ``SR`` and the inverted deadline, so the subtract does not
+       wait for the add.
+   * - W1 (P5)
+     - the finished word is held for the distance-2 forwarding, and the warning is judged from
+       the registered lateness as for every dispatch
+
+The timing budget follows from that split. The new logic in U is the flag mux, the 17-bit
+``SR`` adder fed only by the macro word, and one term in the select of the final prediction
+mux. The path into the W register is unchanged. The flag mux starts from the registered die
+and runs beside the adders, so it is expected to settle before that select, which waits for
+bit 31 of ``bu - now``. The term can still cost a gate on the select, so the
+``dispatch_prediction`` endpoint must be rechecked. W and P4 start from flops. The W
+compare and the P4 lateness each gain one carry-save level in front of their adder, and the
+prediction into the output queue gains one adder. A first estimate with ABC on the ASAP7 SS
+LVT library, without placement or buffering, gave the arrivals below, counted from the clock
+edge at the launching flops.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 50 25 25
+
+   * - path
+     - before
+     - with the change
+   * - W, ``bu`` into the write word
+     - from the W register
+     - 0.80 ns
+   * - W, ``vt`` into the write word
+     - 0.60 ns
+     - 0.83 ns
+   * - P4, prediction into the output queue
+     - from a flop
+     - 0.75 ns
+   * - P4, lateness register
+     - 0.78 ns
+     - 0.86 ns
+
+These paths keep a wide margin in the 1.25 ns cycle, but the W path into the macro write data
+and the P4 paths must be confirmed at placement like the U figures above.
+
+A read whose flag is clear is predicted as before. Only a dispatch reads the flag, so the
+intake of a read adds ``lat[die][class]`` and the transfer whatever the flag. Every read
+dispatched while the flag is set suspends on its own. Two reads dispatched during one program
+are each predicted from their own ``now``. The die's ``bu`` takes both addends, but the second
+prediction leaves out the first read, so it is a lower bound and its lateness is
+underestimated. An exact figure needs a per-die end time of the suspended reads (128 x 32
+flops), which this change leaves out.
+
+The die window returns the flag with ``vt`` and ``bu`` on ``die_flag``, read in U like them.
+No window or register writes a flag, because the die window only reads. A flag left set by a
+lost or misclassified completion, or cleared by a duplicated one, therefore stays wrong until
+the next completion of class 4 or 5 for the die or ``rst_n``. Such a completion with an actual
+time equal to the die's entry has a zero correction, so it clears the flag and moves ``bu`` and
+``vt`` at most up to ``now``.
+
+The change adds the 128 flags and a few flops: the read and program decode of the class in U,
+bit 2 of the class in the completion slot, ``SR``, the suspension, the start decision and
+``die_flag``. The flags are clocked by ``clk`` itself and not by the gated pipeline clock,
+because that gate is closed during reset and the synchronous clear would not reach them. The
+change adds no pipeline stage, no admission rule and no memory access. The dispatch result
+stays at R + 2, and the rates and latency bounds of the command path hold unchanged.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 34 66
+
+   * - case
+     - outcome
+   * - program and read dispatched to one die
+     - Dispatches are at least two cycles apart, so the two apply in dispatch order. A read
+       after a program that started at once reaches U at least two cycles after the program's
+       U, finds the flag set and takes ``bu`` from W1. A read before the program is predicted
+       as before, and the program waits for it and leaves the flag clear.
+   * - erase, then program, then read on one die
+     - The program is queued behind the erase, so the flag stays clear and the read is
+       predicted behind both.
+   * - read dispatched in the cycle a program completion is a candidate
+     - The dispatch takes the cycle and the completion waits. The read is suspended, and the
+       completion then corrects ``bu`` and ``vt`` and clears the flag.
+   * - read dispatched after a program completion was admitted
+     - The completion cleared the flag on the edge that ends its U, before the read's U, so
+       the read is predicted as before.
+   * - reads dispatched back to back to one die
+     - Each is suspended. The second takes ``bu`` from W1 and the flag from its flop.
+   * - a second program while the flag is set
+     - The flag stays set. The first completion of class 4 or 5 clears it, even with another
+       program still in flight, and later reads are predicted as before.
+   * - miss warning of a suspended read
+     - Judged on ``p = now + D`` as for every dispatch, so it counts suspend and resume.
+   * - reserved operation (classes 2 and 3)
+     - Predicted by the normal dispatch rule from entry 2 or 3, never suspended, and the flag
+       is unchanged.
+
 Memory ports
 ------------
 
@@ -327,7 +531,8 @@
 ``k`` of both copies with four copies of the default, and in cycles 128 to 255 it writes die
 ``k - 128`` of both die-state copies with ``{now, now}``. Intake, completion, windows and scrub
 wait for the end of the sweep, and the dispatch must not request during it (an assertion
-checks this).
+checks this). Entries 2 and 3 get the default like the others, so a read suspended before
+firmware writes them is predicted with ``DEFAULT_LATENCY`` for each of suspend and resume.
 
 Scrub
 -----
@@ -358,9 +563,9 @@
 Reset and clocks
 ----------------
 
-Valid bits, slots, state machines, counters and the sweep use a synchronous reset from
-``rst_n``. Only ``cpl_ready`` has an asynchronous reset. Data registers and memory contents have
-no reset, and the sweep initialises the memories.
+Valid bits, slots, program flags, state machines, counters and the sweep use a synchronous
+reset from ``rst_n``. Only ``cpl_ready`` has an asynchronous reset. Data registers and memory
+contents have no reset, and the sweep initialises the memories.
 
 Two clock gates (``sch_clock_gate``) stop the data registers where they idle: one for the update
 pipeline (open while an operation is admitted or in U or W) and one for the slots and the table

Predictor, completion and time base
===================================

The predictor (``sch_predictor``) keeps the latency tables and the die state, and applies every
change of die state through one update pipeline. The completion unit (``sch_completion``) takes
completions from the port and hands them to the predictor. The time base (``sch_timebase``)
counts ``now`` and gives the two-cycle rhythm flag ``even``.

Memories
--------

Each memory exists twice. Every write goes to both copies in the same cycle, so the copies
always hold the same words, and each read path has its own copy near its logic.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - instance
     - macro
     - contents and readers
   * - ``u_latency_a``
     - ``sch_sram_256x64``
     - latency table, read by the intake
   * - ``u_latency_b``
     - ``sch_sram_256x64``
     - latency table, read by the dispatch, the completion and the table window
   * - ``u_state_a``
     - ``sch_rf_128x64``
     - die state, read by the intake and the scrub
   * - ``u_state_b``
     - ``sch_rf_128x64``
     - die state, read by the dispatch, the completion and the die window

A latency word holds four 16-bit entries at address ``{die, class[2]}``, entry ``class[1:0]`` at
bits ``16*class[1:0]`` upwards. A die-state word holds ``vt`` in bits 31:0 and ``bu`` in bits
63:32 at address ``die``. Die-state writes always carry the whole word with a full mask.

The update pipeline
-------------------

One die-state operation is admitted per cycle. An operation is admitted in the cycle of its
die-state read, and it then takes three more cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - R
     - Admission. Die-state read on copy A (intake, scrub) or copy B (dispatch, completion, die
       window). A dispatch also reads its latency word from copy B. The forwarding selects for
       the next cycle are compared here and registered.
   * - U
     - Update. The read word, or a newer word from the pipeline, is selected and the new ``vt``
       and ``bu`` are computed. The dispatch prediction and the die-window result are
       registered at the end of U.
   * - W
     - Write of the new word to both copies. A dispatch takes ``vt = max(vt, p)`` here.
   * - W1
     - The written word is held one more cycle for forwarding.

Every operation uses ``now`` of its cycle R. The results at the ports are as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - output
     - timing
   * - ``dispatch_done``, ``dispatch_prediction``
     - cycle R + 2 (two cycles after ``dispatch_request``), from flops
   * - ``intake_grant``, ``completion_grant``
     - one cycle, in cycle R + 1, from a flop; the request may change in the cycle after
   * - ``die_done``, ``die_vt``, ``die_busy``
     - cycle R + 2, from flops
   * - ``table_done``, ``table_read_data``
     - two cycles after the copy B read of the window, or in the cycle after the last of its
       two writes

Operations
~~~~~~~~~~

``max`` is the serial maximum of the interface. When its operands are exactly 2^31 apart
neither is later, and the first operand as written below is taken.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - operation
     - effect, with ``L = lat[die][class] + size * rate[die[6:3]]``
   * - intake
     - ``vt = max(now, vt) + L``
   * - dispatch
     - ``p = max(now, bu) + L``, ``bu = p``, ``vt = max(vt, p)``
   * - completion
     - ``c = actual - lat[die][class]`` (signed), ``bu = max(now, bu + c)``,
       ``vt = max(now, vt + c)``
   * - scrub
     - each of ``vt`` and ``bu`` whose ``now - t`` has bits 31 and 30 different is set to ``now``
   * - die window
     - returns ``vt`` and ``bu`` and writes nothing

The intake and the completion read their latency word one cycle ahead of admission, so ``L`` and
``c`` are ready in registers when U needs them. The dispatch cannot do that, because its die,
class and size arrive late in cycle R. For the dispatch the channel rate is selected in R and
registered, and the multiply and latency add happen in U.

Latency and correction slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Intake and completion each have a one-entry slot. While the slot is empty and a request is
present (and not in its grant cycle), the latency word is read: copy A for the intake, copy B
for the completion. In the next cycle the slot computes ``L`` (intake, 17 bits) or ``c``
(completion, 23 bits signed) and the operation becomes a candidate for admission in that same
cycle. The slot holds the value while the operation waits. The die, class and size of the
intake are taken in the read cycle, and the transfer ``intake_size * rate`` is computed in that
cycle, so ``intake_die`` and ``intake_size`` are expected straight from flops.

An intake or completion therefore needs three cycles from request to grant without contention
(read, admission, grant), and the next request can start in the cycle after the grant.

Admission
~~~~~~~~~

A dispatch is always admitted. The other candidates are the completion, the intake, the die
window and the scrub. They are chosen before ``dispatch_request`` is known, and a dispatch then
cancels the choice. A candidate that loses waits whole and is read again in a later cycle.

* A candidate that has lost twice or more goes first, in the order scrub, die window,
  completion, intake, so the rare ones are never starved by a stream of the frequent ones.
* Then a candidate that has lost once, then any candidate, each in the order completion,
  intake, die window, scrub.
* A candidate on the die of a dispatch that is in U waits one cycle, because the dispatch
  finishes ``vt`` only in W.

These rules alone do not put a command's intake ahead of its dispatch, since an intake can
wait longer than its command takes from insert to dispatch. The intake unit keeps the order
by holding pops while a key in the heap waits for its grant (see Command path, Intake). Every
dispatch is admitted at least four cycles after the intake of its command.

Waits under load. We bound the waits from the rate of each request kind and from the blocking
rule. The rates are set outside the predictor:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - request
     - rate into admission
   * - dispatch
     - even cycles only, at most three in any four slots. A slot is started only while fewer
       than three commands hold output places, and a dispatched command holds its place until
       the cycle after its handshake, which is at least six cycles after its pop.
   * - intake
     - one request at a time. A head that waits for the grant before it is a candidate 3
       cycles after that admission (grant, new request, slot read), or 4 when a table write
       holds copy A for the read.
   * - completion
     - one request at a time, the next a candidate at least 3 cycles after the admission
       before it. Its slot read gives way to a dispatch and to the table window on copy B,
       for at most 5 cycles in a row.
   * - scrub
     - a candidate ``SCRUB_INTERVAL`` + 1 cycles after the admission before it, at least 9
   * - die window
     - one AHB access at a time. The next die-window request comes at least 17 cycles after
       the admission before it, with ``hclk`` at 400 MHz: 3 cycles to the acknowledge toggle,
       5 ``hclk`` cycles (second synchronizer stage, event, ready, address phase, decode) and 4
       cycles (second synchronizer stage, accept, execute, request).

Three properties of the blocking rule matter:

* Candidates blocked in one cycle share the die of the dispatch before it, and each candidate
  keeps its die while it waits. The scrub moves to the next die at each visit, so only one
  visit can share the die of a waiting intake.
* Two dispatches on one die in consecutive slots need the second to be a pop. A channel that
  re-entered is in transit until its P2, so it cannot re-enter in the next slot. A pop that
  goes ahead found its channel's list empty, and the list was already empty at the decision
  for the slot that follows, so no re-entry of that channel comes next.
* At most four pops start between an intake's request and its admission. The key stage is
  empty for at most two slots after the request, the key ahead of the intake's own loses at
  most one slot to a pop and the intake's own key at most one. After the insert ``pop_hold`` stops pops until the
  grant.

We searched every path of the admission logic exhaustively under these rules, with every
other choice free (arrivals after their gaps, dispatch cycles, which blocked candidates share
a die, the state at the start). The worst waits from the first candidate cycle to the
admission of the last request are:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - requests
     - cycles
   * - one intake
     - 24
   * - two intakes in a row
     - 52
   * - three intakes in a row
     - 78
   * - one completion, one die window, one scrub
     - 15, 9, 8

The completion, window and scrub figures hold even with any blocked set. Without the pop limit
one intake can wait 25 cycles, and with any blocked set 32. In the worst case dispatches on the
intake's die fill three of every four slots, and an old scrub, die window or completion takes
each free cycle between them.

An accepted command's intake can be the third of such a chain. At the accept one request can
still wait for its grant, and one command can be the head without a request. The waiting
request rose in the cycle before the accept at the latest, so it is a candidate at most one
cycle after the accept. The intake is therefore admitted at most 1 + 78 = 79 cycles after the
accept. A completion is admitted at most 44 cycles after its transfer (one completion ahead in
the buffer, each up to 5 cycles in the slot read and 15 as a candidate) and a die-window read at
most 20 cycles after its address phase. Every kind takes at least 2 cycles to admission. Two
operations on one die are therefore admitted in port order when they reach the block more than
79 - 2 - 1 = 76 cycles apart. Two intakes, two completions or two window reads keep their order
at any distance, since each kind goes one at a time.

The shortest scrub period is 9 cycles (``SCRUB_INTERVAL`` below 8). At the sustained rate (one
intake, one dispatch and one completion every four cycles) dispatches use two of every four
slots, and the same search, with any blocked set, gives a scrub wait of at most 6 cycles. A dispatch, an intake and a
completion take three of every four cycles and the scrub one in nine, so every request is
served.

Forwarding
~~~~~~~~~~

The register files return the old word on the edge of a write to the same word. An operation
in U therefore needs the results of the two operations before it.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - distance to the older operation on the same die
     - source in U
     - reason
   * - 1 cycle
     - W register (newest)
     - the older result is not written yet
   * - 2 cycles
     - W1 register
     - the read met the older write on the same edge
   * - 3 cycles or more
     - memory
     - the write finished before the read

The selects are compared in R against U and W and registered, so the forwarding mux in U has
registered selects. When both match, W wins. A die window forwards like any other reader and
is never a source. A dispatch in W is never a source for the next cycle's operation on its die,
by the admission rule above, and an assertion checks it.

The loop
~~~~~~~~

The loop is the path from the W register through the forwarding mux and the update arithmetic
back into the W register. It is kept short as follows.

* ``max(now, t) + a`` is computed as ``later(t, now) ? t + a : now + a``. The compare (bit 31 of
  ``t - now``) runs beside the add, and one 2:1 mux follows.
* For a completion, ``later(t + c, now)`` is read from ``t + (c - now)``, where ``c - now`` comes
  from registers, so the compare again runs beside ``t + c``.
* The dispatch adds latency and transfer to ``bu`` through one carry-save row and one adder.
  The multiply depends only on registers and is outside the loop.
* ``max(vt, p)`` of a dispatch is taken in W.
* The adders of the loop are 32-bit Kogge-Stone prefix adders (``sch_predictor_add``).

The longest path in U starts at the copy B read data and ends in the W register: the forwarding
mux (two levels), one carry-save level, the prefix adder (about seven levels) and two mux levels,
about 12 gate levels after the macro's clock-to-output. A first estimate with ABC on the
ASAP7 SS LVT library, without placement or buffering, gave a worst arrival of 1.30 ns against
1.19 ns required. These figures are estimates, because the macro model is typical only and the
mapped adders came out partly as ripple chains, and they must be confirmed at placement.

Memory ports
------------

Ports without a fixed phase are shared by priority. The dispatch, which arrives late in its
cycle, is muxed in last on every copy B port and takes it from any other user. That user retries
in the next cycle, which is always free of dispatches because dispatches are at least two cycles
apart. A dispatch is thus never delayed.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - port
     - users, highest priority first
     - note
   * - ``u_latency_a``
     - sweep write, table window write, intake slot read
     - the window write waits for no one
   * - ``u_latency_b``
     - dispatch read, sweep write, table window read, table window write, completion slot read
     - the dispatch is muxed in last
   * - ``u_state_a`` read
     - intake, scrub (admitted operations only)
     - a read that loses to a dispatch is repeated
   * - ``u_state_b`` read
     - dispatch, completion, die window (admitted operations only)
     - the dispatch is muxed in last
   * - ``u_state_a`` and ``u_state_b`` write
     - sweep, else the operation in W
     - at most one write per cycle, since one operation is admitted per cycle

Table window
------------

``table_request`` is served only after the sweep. A read takes the word from copy B and returns
the entry. A write reads the word from copy B, merges the new entry in the next cycle and writes
the merged word to copy A and to copy B, each in the first cycle its port is free. ``table_done``
follows the second of the two writes. Only one window access is active at a time and the sweep
is over, so no write can fall between the read and the write of the merge.

A table write is used by every operation whose slot read or dispatch read starts after
``table_done``. An operation whose latency was read earlier may still use the old entry.

Sweep
-----

``sweep_busy`` is set by the reset and stays high for the 256 cycles after it. The sweep takes
``default_latency`` in its first cycle and holds it. In sweep cycle ``k`` it writes latency word
``k`` of both copies with four copies of the default, and in cycles 128 to 255 it writes die
``k - 128`` of both die-state copies with ``{now, now}``. Intake, completion, windows and scrub
wait for the end of the sweep, and the dispatch must not request during it (an assertion
checks this).

Scrub
-----

A timer counts ``SCRUB_INTERVAL`` cycles (values below 8 act as 8) and then raises a scrub
request for the next die, 0 to 127 in turn. The timer stops while the request waits and also in
the cycle in which the visit is admitted, so no visit is skipped, and a visit can come late by
the few cycles of its wait. The scrub reads copy A and goes through the update pipeline like
any other operation.

Completion unit
---------------

``cpl_data`` enters a two-entry buffer. ``cpl_ready`` comes from a flop with asynchronous reset.
It is low during reset and while ``sweep_busy`` is high, and otherwise high unless the buffer
will be full in the next cycle. The head entry is presented as ``completion_request`` with its
die, class and actual time until ``completion_grant`` removes it. ``completion_event`` pulses
once, one cycle after each transfer at the port.

Time base
---------

``now`` is 0 after reset and advances by one when the divider has counted ``tick_div`` cycles
(0 acts as 1). A count at or above the new limit after ``TICK_DIV`` is lowered ends the tick at
once. ``now_write`` loads ``now_write_data`` and restarts the divider. ``even`` toggles every
cycle and is 1 in the first cycle after reset.

Reset and clocks
----------------

Valid bits, slots, state machines, counters and the sweep use a synchronous reset from
``rst_n``. Only ``cpl_ready`` has an asynchronous reset. Data registers and memory contents have
no reset, and the sweep initialises the memories.

Two clock gates (``sch_clock_gate``) stop the data registers where they idle: one for the update
pipeline (open while an operation is admitted or in U or W) and one for the slots and the table
window registers (open in slot read and fill cycles and in the window's data cycle).

Assertions
----------

The RTL asserts that no two operations are admitted in one cycle, that dispatches are at least
two cycles apart and never come during the sweep, that no operation forwards from a dispatch in
W, that neither the die-state write port nor a latency port is used by anything else during the
sweep, and that the completion buffer never overflows or is granted empty.

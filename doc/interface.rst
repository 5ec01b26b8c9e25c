Eudora-SCH interface
====================

Eudora-SCH takes flash command descriptors from the command processor, predicts when each
will complete, holds them in a min-heap on their deadlines and dispatches them to the 16
channel sequencers, earliest deadline first, while the channel has credits. This note gives
everything that can be seen at the ports and registers. The pipelines behind them are in the
specification (doc/spec.rst).

Ports
-----

Every output comes from a flop, and no input reaches an output without a flop between them.
Each valid/ready input is taken by a two-entry skid buffer, so a ready never depends on the
valid of the same cycle. A transfer happens on a rising edge of ``clk`` where valid and ready
are both high. A valid, once raised, stays high with its data unchanged until the transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - main clock, 800 MHz
   * - ``rst_n``
     - in
     - async
     - main-domain reset, active low
   * - ``hclk``
     - in
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - async
     - fabric-domain reset, active low
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
     - in, out, in
     - ``clk``
     - intake of command descriptors
   * - ``miss_valid``, ``miss_ready``, ``miss_data[31:0]``
     - out, in, out
     - ``clk``
     - miss warnings to the command processor
   * - ``disp_valid``, ``disp_ready``, ``disp_data[127:0]``
     - out, in, out
     - ``clk``
     - dispatched commands to the channel sequencers
   * - ``credit_return[15:0]``
     - in
     - ``clk``
     - bit ``c`` high for one cycle returns one credit of channel ``c``
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data[31:0]``
     - in, out, in
     - ``clk``
     - completions (actual service times), merged from the 16 sequencers
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     - ``hclk``
     - AHB-Lite slave, address and write data
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - AHB-Lite slave, read data and response
   * - ``scan_en``, ``scan_mode``
     - in
     - static
     - scan shift enable and test mode; both low in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``
     - 16 scan chains; ``scan_out`` is low until the chains are stitched in layout

Time
----

Time is a 32-bit count of ticks, ``now``. It is 0 after the main reset and advances by one
every ``TICK_DIV`` cycles of ``clk`` (a value of 0 acts as 1). Writing ``NOW`` sets it and
restarts the divider. Every time in the block compares as a serial number: ``a`` is later than
``b`` when ``(a - b) mod 2^32`` lies in ``[1, 2^31)``, and ``max`` picks the later of two.

Formats
-------

Command descriptor (``cmd_data``)

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 31:0
     - deadline, absolute, in ticks
   * - 47:32
     - tag
   * - 54:48
     - die (the channel is die[6:3])
   * - 56:55
     - operation: 0 read, 1 program, 2 erase, 3 reserved
   * - 57
     - page type: 0 SLC, 1 TLC
   * - 65:58
     - transfer size, in the units of the channel's ``RATE``
   * - 95:66
     - flash address, passed through unchanged
   * - 127:96
     - not kept; these bits are replaced at dispatch

Dispatched command (``disp_data``) carries bits 95:0 of the descriptor unchanged and the
dispatch prediction (the absolute tick at which the command is predicted to complete) in
bits 127:96.

Completion (``cpl_data``): bits 21:0 are the actual service time in ticks, bits 24:22 the
latency class, bits 31:25 the die.

Miss warning (``miss_data``): bits 15:0 are the predicted lateness in ticks, saturated at
65,535, and bits 31:16 the tag.

Latency class. The operation and page type select one of eight classes per die.

.. list-table::
   :header-rows: 1

   * - operation
     - SLC
     - TLC
   * - read
     - 0
     - 1
   * - reserved (3)
     - 2
     - 3
   * - program
     - 4
     - 5
   * - erase
     - 6
     - 7

Classes 2 and 3 are spare. A descriptor with the reserved operation is predicted with them.

Predictions
-----------

Each die has a latency table of eight 16-bit entries ``lat[die][class]`` in ticks, and two
32-bit times: the virtual time ``vt`` (predicted end of every accepted command of the die)
and busy-until ``bu`` (predicted end of its dispatched commands). The transfer time of a
command is ``size * RATE[channel]``, a 16-bit product.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - event
     - effect on the die
   * - intake
     - ``vt = max(now, vt) + lat + transfer``
   * - dispatch
     - ``p = max(now, bu) + lat + transfer``, then ``bu = p`` and ``vt = max(vt, p)``;
       ``p`` goes out in ``disp_data[127:96]``
   * - completion
     - ``c = actual - lat[die][class]`` (signed), then ``bu = max(now, bu + c)`` and
       ``vt = max(now, vt + c)``
   * - scrub
     - each time ``t`` of the die for which bits 31 and 30 of ``now - t`` differ is set to ``now``
   * - sweep
     - ``vt = bu = now`` and every entry ``= DEFAULT_LATENCY``

Each operation uses the value of ``now`` in one cycle of its pipeline. For a dispatch that is
a cycle between its pop and the first rise of ``disp_valid`` for the command, one of the six
cycles before that rise when the output was not held. A command waiting in the output queue
behind a low ``disp_ready`` keeps the prediction made when it entered the queue. For an intake
it is a cycle after the accept, one of the first five when the predictor is not busy with
other operations. A bench that needs an exact figure keeps its traffic away
from tick boundaries or accepts either neighbouring value.

Operations on one die take effect one at a time, each on the result of the ones before it,
so none is lost. An intake, a completion and a die-window read of one die that reach the block
at most 76 cycles apart can take effect in either order, counting an intake from its accept, a
completion from its transfer and a die-window read from its address phase. Operations further
apart take effect in the order in which they reached the ports, and the dispatch of a command
always comes after its own intake. The scrub visits one die every ``SCRUB_INTERVAL`` + 1
cycles, later when a visit waits, dies 0 to 127 in turn, so a time never falls more than about
2^30 ticks behind ``now`` and a recent time is left for the completion to correct.

The miss warning. At dispatch the lateness is ``p - deadline`` as a signed 32-bit number,
against the full deadline of the descriptor. When it is greater than ``MISS_THRESHOLD``, a
warning with the tag and the saturated lateness joins a four-entry queue towards
``miss_valid``. A warning and its command leave on their two ports in either order.

Order
-----

A command enters the heap with a 32-bit key: a 22-bit deadline offset and its 10-bit store
index. The offset is the deadline clamped into ``[now, now + 2^20 - 1]``, modulo 2^22. Keys
compare as 22-bit serial numbers, so the order holds while no key waits more than 2^20 ticks
past its offset. A root key that has waited longer sets the sticky ``STATUS.late`` flag.

* Commands are popped in key order among those that have become eligible. Equal offsets leave
  the order free, and so do an overdue deadline and ``now`` (both clamp to ``now``).
* A popped command is dispatched when its channel has a credit and no parked command.
  Otherwise it is appended to its channel's parked list. A list can hold every command in the
  block, so a channel without credits never stops the pops for the others.
* When a channel has a credit and parked commands, one of them is dispatched next, ahead of
  new pops of that channel, and is predicted against the die state of that moment. The first
  to leave after the channel last had no parked command is the one with the earliest key
  offset among those parked since then (offsets compare as in the heap), and of equal offsets
  the one parked first. The others leave in the order in which they were popped, until the
  channel has no parked command again.
* A known limitation remains. After a channel's first release, and until the channel has no
  parked command again, a command accepted later with an earlier deadline than commands parked
  before it is parked behind them and leaves after them.
* The prediction and the warning are made when the command is actually dispatched, never
  while it waits in a parked list.
* ``disp_valid`` holds its command until ``disp_ready``; pops stop while the output or the
  warning queue could not take what is already in the pipeline.

Credits. Each channel has an 8-bit credit count, ``CREDIT[c]``, 8 after reset. A high bit of
``credit_return`` is registered at the port and adds one credit in the next cycle (the count
saturates at 255). A dispatch takes one. A write to ``CREDIT[c]`` sets the count, and a return
or take that would count in the same cycle is then dropped. Firmware writes it only while the
channel is idle: no command of the channel is held in the block (heap, parked list, pipeline or
output queue), and no ``credit_return`` pulse of the channel comes until the write completes.

Capacity. The store holds 1,024 commands and the heap 1,023 keys. ``cmd_ready`` is low while
either would overflow, counting the commands that are accepted and not yet in the heap, so an
accepted command always has a store entry and a heap node. ``cmd_ready`` is also low during
reset and the sweep. ``cpl_ready`` is low during reset and the sweep.

Rate and latency. With ``cmd_valid`` and ``disp_ready`` held high, credits available and
``miss_ready`` high, the block accepts one command and dispatches one command every four
cycles, indefinitely. Without contention a command is eligible (poppable) at most 5 cycles
after the cycle of its accept, and ``disp_valid`` rises at most 6 cycles after its pop, so at
most 12 cycles after the accept at the ports (one cycle allows for the even-cycle start of
heap operations). With contention (pops that win the heap slot, re-entries that hold it,
predictor requests that wait) a command is eligible at most 68 cycles after its accept.

Registers
---------

The AHB-Lite slave answers word accesses (``hsize`` = 2, address aligned) to the addresses
below. Any other access, and any address not listed, gets a two-cycle ERROR response and has
no effect. A write to a read-only register is ignored with OKAY. Every access crosses to
``clk`` and back, so each has wait states. An access completes after its effect has been made
in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 12 46

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x5C4E_0001
     - identification
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 1 ``late``, sticky, cleared by writing 1; bit 0 reads 0 (an access waits for the
       sweep to end, so it could never see the sweep running)
   * - 0x008
     - ``TICK_DIV``
     - RW
     - 80
     - [15:0] cycles of ``clk`` per tick
   * - 0x00C
     - ``NOW``
     - RW
     - 0
     - [31:0] the time base; a write sets it
   * - 0x010
     - ``MISS_THRESHOLD``
     - RW
     - 0
     - [15:0] ticks of lateness allowed before a warning
   * - 0x014
     - ``SCRUB_INTERVAL``
     - RW
     - 4096
     - [15:0] a scrub visit every ``SCRUB_INTERVAL`` + 1 cycles; values below 8 act as 8
   * - 0x018
     - ``DEFAULT_LATENCY``
     - RW
     - 100
     - [15:0] table entry written by the sweep. ``rst_n`` returns it to 100 before the sweep
       samples it, so the sweep always writes 100.
   * - 0x020
     - ``LAT_INDEX``
     - RW
     - 0
     - [9:0] ``{die[6:0], class[2:0]}`` of the table window
   * - 0x024
     - ``LAT_DATA``
     - RW
     - n/a
     - [15:0] the entry at ``LAT_INDEX``; a write sets it in both copies
   * - 0x028
     - ``DIE_INDEX``
     - RW
     - 0
     - [6:0] die of the state window
   * - 0x02C
     - ``DIE_VT``
     - RO
     - n/a
     - virtual time of die ``DIE_INDEX``
   * - 0x030
     - ``DIE_BUSY``
     - RO
     - n/a
     - busy-until of die ``DIE_INDEX``
   * - 0x040 + 4c
     - ``RATE[c]``
     - RW
     - 1
     - [7:0] transfer ticks per size unit of channel ``c`` (c = 0 to 15)
   * - 0x080 + 4c
     - ``CREDIT[c]``
     - RW
     - 8
     - [7:0] credit count of channel ``c``
   * - 0x0C0
     - ``CNT_ACCEPTED``
     - RO, WC
     - 0
     - commands accepted
   * - 0x0C4
     - ``CNT_DISPATCHED``
     - RO, WC
     - 0
     - commands dispatched (``disp_valid`` and ``disp_ready``)
   * - 0x0C8
     - ``CNT_MISSES``
     - RO, WC
     - 0
     - miss warnings raised
   * - 0x0CC
     - ``CNT_COMPLETIONS``
     - RO, WC
     - 0
     - completions accepted
   * - 0x0D0
     - ``CNT_PARKED``
     - RO, WC
     - 0
     - commands appended to a parked list
   * - 0x0D4
     - ``PARKED``
     - RO
     - 0
     - [10:0] commands in parked lists now
   * - 0x0D8
     - ``HEAP_ENTRIES``
     - RO
     - 0
     - [9:0] keys in the heap now

Bits outside a register's field read 0.

The counters are 32 bits and wrap. A write of any value clears a counter (WC), and an event
in the same cycle is counted after the clear. A ``LAT_DATA`` write is used by every
prediction that starts after the write completes; a prediction already in flight may use
either value. ``DIE_VT`` and ``DIE_BUSY`` are read through the die-state pipeline, so each
read returns the field as it stood between two operations on that die.

Reset
-----

Each reset is asserted asynchronously and released on its own clock through a reset
synchronizer. Each must stay low for at least 20 ns (8 cycles of ``hclk``, 16 of ``clk``), so
that every synchronizer of the other clock sees it. ``scan_mode`` high holds both inactive.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - case
     - outcome
   * - ``rst_n`` low
     - The main domain clears: heap, store, parked lists, pipelines, queues, counters,
       registers (to their reset values), credits (to 8) and ``now`` (to 0). ``cmd_ready``,
       ``cpl_ready``, ``disp_valid`` and ``miss_valid`` are low. Commands held in the block
       are lost. An AHB access that the ``clk`` side has not acknowledged when ``rst_n``
       falls, or that starts while the fabric side sees the main domain in reset, ends with
       ERROR and has no effect. One whose acknowledge is already on its way can still end with
       OKAY, at most 3 ``hclk`` cycles after the fall (4 when a synchronizer resolves late).
   * - ``rst_n`` rises
     - The sweep runs for 256 cycles. ``cmd_ready`` and ``cpl_ready``
       rise when it ends. An AHB access started within 4 ``hclk`` cycles after the rise (5
       when a synchronizer resolves late) may get ERROR, with no effect. A later one waits
       until the sweep ends and then completes.
   * - ``hresetn`` low
     - The AHB slave and both sides of the crossing clear; ``hreadyout`` is high and
       ``hresp`` OKAY. The main domain keeps running and keeps its registers. A write that
       was in flight takes effect once or not at all.
   * - ``hresetn`` rises
     - The slave leaves reset through a two-flop synchronizer on ``hclk``, on the second
       rising edge of ``hclk`` after the rise. The master keeps ``htrans`` idle until then, as a
       master that leaves the same reset through its own synchronizer does. An access whose
       address phase falls on the first edge after that completes normally (with wait states).
   * - both low
     - As ``rst_n`` low. They may be released in either order.

No access is lost or doubled by a reset of either domain: an access that completes with
OKAY took effect exactly once, and one that ended with ERROR took none.

Control unit
============

The control unit (``sch_control``) holds the AHB-Lite slave, the crossing between ``hclk``
and ``clk``, the registers and event counters, and the four reset synchronizers of the
block. It has two halves. ``sch_ahb`` runs on ``hclk``: it answers the bus, checks each
access and holds it in flops while it crosses. ``sch_regs`` runs on ``clk``: it takes the
access from the crossing, carries it out on the registers or through the predictor's
windows and returns the read data. The halves exchange one request toggle and one
acknowledge toggle, each through a two-flop synchronizer (``sch_sync``), and every other
signal between them is held stable while a toggle is in flight.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - module
     - clock
     - flops
     - contents
   * - ``sch_ahb``
     - ``hclk``
     - 95
     - slave state machine, response flops, held transfer, fabric half of the crossing
   * - ``sch_regs``
     - ``clk``
     - 534
     - main half of the crossing, sequencer, registers, counters, window requests
   * - four ``sch_reset_sync``
     - both
     - 8
     - main, main crossing, fabric and fabric crossing resets

Yosys counts 637 flops and about 2,500 generic cells for the unit.

AHB-Lite slave
--------------

The slave answers word accesses to the map of the interface note. It takes an address
phase on a rising edge of ``hclk`` where ``hsel``, ``htrans[1]`` and ``hready`` are high
and the state machine is idle. ``hburst``, ``hprot`` and ``hmastlock`` are not ports, and
``htrans[0]`` is not read, since every transfer stands alone. ``hrdata``, ``hreadyout`` and
``hresp`` come from flops. Every access gets wait states, so ``hreadyout`` falls on the edge
that takes the address phase.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - state
     - outputs
     - next state
   * - ``IDLE``
     - ready, OKAY
     - ``DECODE`` on an address phase, which also stores ``haddr``, ``hsize`` and ``hwrite``.
   * - ``DECODE``
     - wait
     - ``ERROR`` when the access is not a mapped, aligned word or the main domain is seen in
       reset. ``WAIT`` when the fabric half of the crossing is ready, and the request toggle
       flips. Otherwise the state is kept. ``hwdata`` is stored on every edge in this state.
   * - ``WAIT``
     - wait
     - ``ERROR`` when ``crossing_ready`` is low, even on an acknowledge. Otherwise ``IDLE``
       with ready and the read data on the acknowledge.
   * - ``ERROR``
     - wait, ERROR
     - ``IDLE``, with ready and ERROR for the second cycle of the response.

The legality check runs in ``DECODE`` on the stored address, so the AHB inputs only reach
the enables of flops and the input budget of half a cycle is kept. An access is legal when
``hsize`` is 2, ``haddr[1:0]`` is 0, ``haddr[11:8]`` is 0 and the word address
``haddr[7:2]`` is 0 to 6, 8 to 12 or 16 to 54. Any other access ends with the two-cycle
ERROR from the fabric side alone and never crosses.

Crossing
--------

The fabric side holds the word address ``haddr[7:2]``, the write flag and the write data in
``hclk`` flops. They are written before the request toggle flips and are not written again
until the acknowledge has returned, so the main side can sample them on any ``clk`` edge
that follows the synchronized toggle. The read data goes back the same way, held in the
``clk`` register ``read_data`` from the edge on which the acknowledge toggle flips.

One plain register access runs as below. ``H0`` is the edge that takes the address phase,
``C1`` the first ``clk`` edge after ``H1``, and ``Ha`` the first ``hclk`` edge after
``C5``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - action
   * - ``H0``
     - address phase stored, ``hreadyout`` low, state ``DECODE``
   * - ``H1``
     - legality checked, ``hwdata`` stored, ``request_toggle`` flips, state ``WAIT``
   * - ``C1``, ``C2``
     - ``u_regs.u_request_sync`` passes the toggle, which then differs from
       ``request_taken``
   * - ``C3``
     - the transfer is copied into ``clk`` flops, ``request_active`` is set and
       ``request_taken`` takes the toggle, provided the sequencer is idle and out of reset
       and the sweep has ended
   * - ``C4``
     - address decoded into one-hot selects, rate and credit of the addressed channel
       preselected, state ``EXECUTE``
   * - ``C5``
     - register written or ``read_data`` loaded, ``acknowledge_toggle`` flipped,
       ``request_active`` cleared, state ``IDLE``
   * - ``Ha``, ``Hb``
     - ``u_ahb.u_acknowledge_sync``
   * - ``Hc``
     - ``hrdata`` loaded from ``read_data``, ``acknowledge_event`` set
   * - ``Hd``
     - ``hreadyout`` high and state ``IDLE``, so the data phase ends on the next edge

A register access therefore has a data phase of 7 or 8 ``hclk`` cycles, depending on the
phase between the clocks. ``LAT_DATA``, ``DIE_VT`` and ``DIE_BUSY`` leave ``C5`` with the
window request raised and state ``WINDOW``. The request is held until its done, and on that
edge ``read_data`` is loaded and the acknowledge flips. Each cycle of window latency adds
1.25 ns to the data phase.

The sequencer takes a request only while ``sweep_busy`` is low. An access that arrives
during the sweep waits in ``WAIT`` with ``hreadyout`` low until the sweep has ended and then
runs as above, so a write to ``DEFAULT_LATENCY`` or ``LAT_DATA`` can neither change the
sweep nor be overwritten by it. ``STATUS`` bit 0 reads as 0 for the same reason.

Registers
---------

The registers live in ``sch_regs``. Those written only by the bus (``TICK_DIV``,
``MISS_THRESHOLD``, ``SCRUB_INTERVAL``, ``DEFAULT_LATENCY``, ``LAT_INDEX``,
``DIE_INDEX``, ``RATE[c]`` and the data held for the ``NOW``, ``CREDIT`` and ``LAT_DATA``
writes) are clocked through one clock gate (``u_register_clock_gate``). It is enabled in the
``EXECUTE`` cycle of a write and during reset, so that the synchronous reset values load.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - register
     - held in
     - write
   * - ``ID``
     - constant 0x5C4E_0001
     - ignored
   * - ``STATUS``
     - ``sweep_busy``, ``status_late``
     - bit 1 written as 1 clears the late flag, but ``late`` in the same cycle leaves it set
   * - ``TICK_DIV``, ``MISS_THRESHOLD``, ``SCRUB_INTERVAL``, ``DEFAULT_LATENCY``
     - gated flops, driven to the datapath
     - loads bits 15:0
   * - ``NOW``
     - read from ``now``
     - ``now_write`` for one cycle with ``now_write_data``
   * - ``LAT_INDEX``, ``DIE_INDEX``
     - gated flops, driven as ``table_index`` and ``die_index``
     - loads bits 9:0 or 6:0
   * - ``LAT_DATA``
     - latency table, through the window
     - ``table_request`` with ``table_write`` and bits 15:0
   * - ``DIE_VT``, ``DIE_BUSY``
     - die state, through the window
     - ignored, no window request
   * - ``RATE[c]``
     - gated flops, ``rate[8c+7:8c]``
     - loads bits 7:0
   * - ``CREDIT[c]``
     - read from ``credit_count``
     - ``credit_write`` for one cycle with channel and bits 7:0
   * - ``CNT_*``
     - 32-bit counters
     - clears, and an event in the same cycle counts 1
   * - ``PARKED``, ``HEAP_ENTRIES``
     - read from ``parked_count`` and ``heap_entries``
     - ignored

A read is a flat AND-OR of the sources under the one-hot selects, since a priority chain of
twenty sources would not fit one ``clk`` cycle. Each counter is kept as two 16-bit halves
with a flag that marks the low half as all ones. The carry into the high half then comes
from a flop, and neither half has more than a 16-bit increment in its path.

Resets
------

Each reset is asserted asynchronously and released through a two-flop reset synchronizer on
the clock of the flops that it clears. The two toggles of the crossing are cleared by either
reset, each released on its own clock, so they clear together for a pulse of any length.

.. list-table::
   :header-rows: 1
   :widths: 30 18 12 40

   * - synchronizer
     - input
     - clock
     - clears
   * - ``u_main_reset``
     - ``rst_n``
     - ``clk``
     - ``main_rst_n``: the datapath, the registers, counters and sequencer, the request
       synchronizer, ``u_regs.u_fabric_ready_sync``, ``request_taken``, ``request_active``
   * - ``u_main_crossing_reset``
     - ``rst_n & hresetn``
     - ``clk``
     - ``acknowledge_toggle``
   * - ``u_fabric_reset``
     - ``hresetn``
     - ``hclk``
     - the slave state machine, its response flops, the acknowledge synchronizer and the
       acknowledge event
   * - ``u_fabric_crossing_reset``
     - ``rst_n & hresetn``
     - ``hclk``
     - ``request_toggle``

The slave sees the main domain through two synchronizers of its own, both cleared by the
fabric reset alone. ``u_ahb.u_main_down_sync`` samples the level of ``rst_n`` and gives
``main_down``. ``u_ahb.u_crossing_ready_sync`` samples the fabric crossing reset and gives
``crossing_ready``. Because both read as "main up, crossing not ready" after ``hresetn``
alone, an access then waits instead of failing. In the same way the sequencer sees the
fabric side through ``u_regs.u_fabric_ready_sync``, which samples the ``clk`` crossing reset,
is cleared by ``rst_n`` alone and gives ``fabric_ready``.

Asynchronous resets are used only on the synchronizers, the two toggles, the acknowledge
flops of the slave, ``hreadyout``, ``hresp``, ``hrdata`` and the four request and write
pulses towards the datapath (``table_request``, ``die_request``, ``now_write``,
``credit_write``). Other control flops have a synchronous reset, and data flops that are
written before they are read have none.

``rst_n`` low
   The main domain and both toggles clear at once, so a request in flight disappears, and
   neither half sees a toggle after the release. The slave learns of the reset two or three
   ``hclk`` edges later. An access in ``DECODE`` then ends with ERROR when ``main_down``
   rises, and one in ``WAIT`` ends with ERROR when ``crossing_ready`` falls. An acknowledge
   that the ``clk`` side sent before the reset can still end the access with OKAY until
   ``crossing_ready`` falls, and its effect came before the reset. The clearing of
   ``acknowledge_toggle`` reaches the slave as one more acknowledge, which never ends an
   access (see Reset-domain hazards). An access whose acknowledge was lost may already have
   made its write, but the same reset returns every register, counter, credit, ``now`` and
   table entry to its reset or swept value, so the write leaves no trace.

``rst_n`` rises
   ``main_down`` falls two ``hclk`` edges after the rise and ``crossing_ready`` rises two
   edges after that. An access whose address phase is taken on one of the first four
   ``hclk`` edges after the rise (one more when a synchronizer resolves late) may get ERROR
   and has no effect. A later one waits for ``crossing_ready``, crosses, waits for the end of
   the sweep on the main side and completes.

``hresetn`` low
   The slave returns to ``IDLE`` with ``hreadyout`` high and OKAY, and both toggles clear.
   The sequencer and the registers are not reset. ``fabric_ready`` falls two or three
   ``clk`` edges later and clears ``request_active`` and ``request_taken``, so a request
   that the sequencer has not yet started has no effect. A transfer that it has started runs
   to its end, with any window request held until its done, and takes effect once. Since
   ``request_active`` was cleared, its end does not flip the acknowledge, and it cannot
   answer an access made after the release. The next access waits until the sequencer has
   finished the old one.

``hresetn`` rises
   ``u_fabric_reset`` releases the slave on the second ``hclk`` edge after the rise, and the
   slave takes address phases from the third edge on. A master that leaves reset on the
   same edges keeps ``htrans`` idle until then. The first access waits in ``DECODE`` until
   ``crossing_ready`` is high, two more edges, and then completes normally.

Both low
   As ``rst_n`` low. The resets may be released in either order.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every synchronizer that a reset must clear is cleared asynchronously, and each synchronized
reset stays low for two edges of its clock after the input rises. The flops with a
synchronous reset behind ``main_rst_n`` or the fabric reset therefore see at least two
active edges for a pulse of any length. ``crossing_ready`` and ``fabric_ready`` sample a
synchronized reset, which is released on their own clock, so each of them is low for at
least one cycle after a pulse of any length. The one place where a reset pin is sampled as
data is ``u_main_down_sync``. It must see ``rst_n`` low on two rising ``hclk`` edges, so that one
clean sample remains if the first goes metastable, which takes 2 x 2.5 ns plus setup and
hold, about 5.1 ns. ``hresetn`` is sampled by nothing as data, and needs only the flops'
minimum reset pulse width. The block's minimum of 20 ns (8 ``hclk`` and 16 ``clk``
cycles) covers the control unit with a margin of four for ``rst_n``.

Scan mode
---------

``scan_mode`` high forces the output of every reset synchronizer inactive through a
multiplexer after its second flop, so ``main_rst_n`` and the three other synchronized
resets stay high and every flop behind them is controlled by the scan chain. The
synchronizer flops keep their asynchronous reset from the pins, which the tester holds
inactive. The register clock gate is opened by ``scan_en``.

Crossing list
-------------

Instance paths are given below ``sch_control``.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - synchronizer (flops ``meta`` and ``q``)
     - to clock
     - input
   * - ``u_main_reset.u_sync``
     - ``clk``
     - reset chain, ``rst_n``
   * - ``u_main_crossing_reset.u_sync``
     - ``clk``
     - reset chain, ``rst_n & hresetn``
   * - ``u_fabric_reset.u_sync``
     - ``hclk``
     - reset chain, ``hresetn``
   * - ``u_fabric_crossing_reset.u_sync``
     - ``hclk``
     - reset chain, ``rst_n & hresetn``
   * - ``u_regs.u_request_sync``
     - ``clk``
     - ``u_ahb.request_toggle``
   * - ``u_ahb.u_acknowledge_sync``
     - ``hclk``
     - ``u_regs.acknowledge_toggle``
   * - ``u_ahb.u_main_down_sync``
     - ``hclk``
     - level of the ``rst_n`` pin
   * - ``u_ahb.u_crossing_ready_sync``
     - ``hclk``
     - ``hclk`` crossing reset, asserted asynchronously
   * - ``u_regs.u_fabric_ready_sync``
     - ``clk``
     - ``clk`` crossing reset, asserted asynchronously

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - qualified data
     - captured in
     - enable
   * - ``u_ahb.address[7:2]``, ``u_ahb.transfer_write``, ``u_ahb.transfer_write_data``
     - ``u_regs.address``, ``u_regs.write``, ``u_regs.write_data`` (``clk``)
     - ``request_accept``, from ``u_regs.u_request_sync``
   * - ``u_regs.read_data``
     - ``hrdata`` (``hclk``)
     - ``acknowledge_arrived``, from ``u_ahb.u_acknowledge_sync``

Reset-domain hazards
~~~~~~~~~~~~~~~~~~~~

A flop that is cleared by an asynchronous reset changes at the asserting edge of that
reset, between clock edges. Every flop that reads it must share the reset, or two readers
with different cone delays can take different values on the next edge. In the control unit
the only flops under the crossing resets are the two toggles, and each is read only by its
own logic and by the synchronizer of the other side. The slave and the sequencer read the
other half through ``u_acknowledge_sync`` and ``u_request_sync`` and the state of its reset
through ``crossing_ready`` and ``fabric_ready``, all cleared by their own domain's reset,
so they see every change on a clock edge.

Clearing a toggle can look like a flip to the other side, and its synchronizer can pass it
one cycle before the reset view falls, since either can resolve a cycle late. The design
covers both directions.

- ``rst_n`` alone: the false acknowledge sets ``acknowledge_event`` at most one cycle before
  ``crossing_ready`` falls. ``WAIT`` reads the event a cycle after it is set and gives
  ``crossing_ready`` priority, so the access ends with the two-cycle ERROR.
- ``hresetn`` alone: the false request can be taken into ``request_active`` at most one cycle
  before ``fabric_ready`` falls. The sequencer leaves ``IDLE`` only while ``fabric_ready`` is
  high, and the low ``fabric_ready`` then clears ``request_active``.

A data flop that has no reset and is written before it is read (``hrdata``, the ``clk`` copy
of the transfer) can load a wrong value in such a cycle, and nothing uses it afterwards.

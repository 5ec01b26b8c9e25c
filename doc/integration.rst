Eudora-SCH integration notes
============================

Eudora-SCH (``eudora_sch``) is one flat ASAP7 block that runs at 800 MHz. It sits as a
strip between the command processor to the north and the row of channel sequencers to the
south. It holds 18 SRAM macros, and everything else is standard cells. These notes give what
the chip needs to place the block, connect it, supply it and test it. The block is not signed
off, and the README keeps its current state.

The timing and power figures below rest on the SRAM macros' views, which are typical only.
We therefore treat them as estimates, and each one names the run it comes from.

Outline
-------

The outline was fixed at RTL freeze. It gives the frozen netlist a starting utilization of
52% at a 4:1 ratio, as derived in the Eudora-SCH specification, section Sizes and margins.
The late change keeps the outline, the pins and the macro placement.

.. list-table::
   :header-rows: 1

   * -
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 345.6
     - 86.4
     - 29,859.8
   * - die
     - 349.92
     - 90.72
     - 31,744.7

The die adds 2.16 um (eight rows) on each side of the core. The macros stand in one row along
the centre line (ten ``fakeram_256x64``, five ``fakeregfile_128x64`` and three
``fakeregfile_64x64``). Their pins face channels inside the block, so none of them is seen
at the top.

Signals use M1 to M7 and the supply grid uses M8 and M9. The LEF abstract is written with
its occupied layers bloated, so M1 to M9 are obstructed over the block and the top routes
nothing across it.

Pins
----

The pins sit on three edges. The north edge faces the command processor and carries intake
and miss warnings. The south edge faces the channel sequencers and carries dispatch, credits
and completions. The west edge carries the AHB-Lite slave, both clocks, both resets and the
test ports. The east edge has no pins.

North and south pins are spread over the width of the predictor region, about x = 33.5 to
116.0 um, where the intake and dispatch paths are placed. West pins are spread over the
height of the core. Each pin is a 0.024 um wide rectangle on a routing track, reaching
0.3 um into the die. Within a bus, bit 0 is the westernmost pin on the north and south edges
and the southernmost on the west edge, and the bits ascend from there.

The positions below come from run 07's final database. The final databases of runs 08, 09
and 10 have the same pins at the same positions. The range is along the
edge, as x for the north and south edges and as y for the west edge.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 8 8 20 28

   * - port
     - dir
     - width
     - edge
     - layer
     - range (um)
     - clock
   * - ``cmd_data``
     - in
     - 128
     - north
     - M5
     - 33.564 to 97.740
     - ``clk``
   * - ``cmd_ready``
     - out
     - 1
     - north
     - M5
     - 98.268
     - ``clk``
   * - ``cmd_valid``
     - in
     - 1
     - north
     - M5
     - 98.748
     - ``clk``
   * - ``miss_data``
     - out
     - 32
     - north
     - M5
     - 99.276 to 114.924
     - ``clk``
   * - ``miss_ready``
     - in
     - 1
     - north
     - M5
     - 115.452
     - ``clk``
   * - ``miss_valid``
     - out
     - 1
     - north
     - M5
     - 115.932
     - ``clk``
   * - ``disp_data``
     - out
     - 128
     - south
     - M5
     - 33.516 to 92.028
     - ``clk``
   * - ``disp_ready``
     - in
     - 1
     - south
     - M5
     - 92.460
     - ``clk``
   * - ``disp_valid``
     - out
     - 1
     - south
     - M5
     - 92.940
     - ``clk``
   * - ``credit_return``
     - in
     - 16
     - south
     - M5
     - 93.420 to 100.284
     - ``clk``
   * - ``cpl_data``
     - in
     - 32
     - south
     - M5
     - 100.764 to 115.068
     - ``clk``
   * - ``cpl_ready``
     - out
     - 1
     - south
     - M5
     - 115.500
     - ``clk``
   * - ``cpl_valid``
     - in
     - 1
     - south
     - M5
     - 115.980
     - ``clk``
   * - ``haddr``
     - in
     - 12
     - west
     - M4
     - 2.556 to 10.188
     - ``hclk``
   * - ``hclk``
     - in
     - 1
     - west
     - M4
     - 10.908
     - fabric clock
   * - ``hrdata``
     - out
     - 32
     - west
     - M4
     - 11.580 to 33.180
     - ``hclk``
   * - ``hready``
     - in
     - 1
     - west
     - M4
     - 33.900
     - ``hclk``
   * - ``hreadyout``
     - out
     - 1
     - west
     - M4
     - 34.572
     - ``hclk``
   * - ``hresetn``
     - in
     - 1
     - west
     - M4
     - 35.292
     - asynchronous
   * - ``hresp``
     - out
     - 1
     - west
     - M4
     - 35.964
     - ``hclk``
   * - ``hsel``
     - in
     - 1
     - west
     - M4
     - 36.684
     - ``hclk``
   * - ``hsize``
     - in
     - 3
     - west
     - M4
     - 37.356 to 38.748
     - ``hclk``
   * - ``htrans``
     - in
     - 2
     - west
     - M4
     - 39.468 to 40.140
     - ``hclk``
   * - ``hwdata``
     - in
     - 32
     - west
     - M4
     - 40.860 to 62.412
     - ``hclk``
   * - ``hwrite``
     - in
     - 1
     - west
     - M4
     - 63.132
     - ``hclk``
   * - ``clk``
     - in
     - 1
     - west
     - M4
     - 63.804
     - main clock
   * - ``rst_n``
     - in
     - 1
     - west
     - M4
     - 64.524
     - asynchronous
   * - ``scan_en``
     - in
     - 1
     - west
     - M4
     - 65.196
     - static in functional mode
   * - ``scan_in``
     - in
     - 16
     - west
     - M4
     - 65.916 to 76.380
     - ``clk``, bit 6 ``hclk``
   * - ``scan_mode``
     - in
     - 1
     - west
     - M4
     - 77.052
     - static
   * - ``scan_out``
     - out
     - 16
     - west
     - M4
     - 77.772 to 88.188
     - ``clk``, bit 6 ``hclk``

``VDD`` and ``VSS`` are the M9 straps of the grid, 144 of each net, described under Supply
below.

A few inputs are not read. ``cmd_data[127:96]`` is dropped at intake and replaced by the
prediction at dispatch, and ``htrans[0]`` is ignored because every transfer stands alone.
``hburst``, ``hprot`` and ``hmastlock`` are not ports. The RTL ties ``scan_out`` low, since
the chains are stitched in layout, so a chip simulation on the RTL sees 0 there and only the
final netlist shifts. The port protocols are in the Eudora-SCH interface, section Ports.

Port budgets
------------

A budget is the part of the cycle that the outside world takes. An input budget is the delay
of the arriving signal after the clock edge, and an output budget is the time the receiver
needs before the next edge. Budgets count from the mean clock arrival at the block's
registers once the tree is built, not from the clock pin. Every minimum delay is 0, so hold
inside the block is checked against inputs that change at that edge, and the receivers of
its outputs are taken to need no hold time.

In both modes the constraints drive each input with a ``BUFx2_ASAP7_75t_L`` and load each
port with 10 fF. Cell and net delays carry a derate of 5% early and late, and the SRAM
instances 10%.

.. list-table:: Clocks
   :header-rows: 1

   * - mode
     - clock
     - period (ps)
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - func
     - ``clk``
     - 1,250
     - 30
     - 8
   * - func
     - ``hclk``
     - 2,500
     - 75
     - 8
   * - shift
     - ``clk``, ``hclk``
     - 10,000
     - 30
     - 8

Functional mode holds ``scan_en`` and ``scan_mode`` at 0.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 14 40 10 10 12 14

   * - interface
     - ports
     - clock
     - edge
     - budget (ps)
     - of the period
   * - intake
     - ``cmd_valid``, ``cmd_data`` in, ``cmd_ready`` out
     - ``clk``
     - north
     - 500
     - 40%
   * - miss warning
     - ``miss_ready`` in, ``miss_valid``, ``miss_data`` out
     - ``clk``
     - north
     - 500
     - 40%
   * - dispatch
     - ``disp_ready`` in, ``disp_valid``, ``disp_data`` out
     - ``clk``
     - south
     - 560
     - 44.8%
   * - credits
     - ``credit_return`` in
     - ``clk``
     - south
     - 560
     - 44.8%
   * - completion
     - ``cpl_valid``, ``cpl_data`` in, ``cpl_ready`` out
     - ``clk``
     - south
     - 625
     - 50%
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata`` in,
       ``hrdata``, ``hreadyout``, ``hresp`` out
     - ``hclk``
     - west
     - 1,250
     - 50%
   * - scan
     - ``scan_in``, ``scan_out`` except bit 6
     - ``clk``
     - west
     - 500
     - 40%
   * - scan chain 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``hclk``
     - west
     - 500
     - 20%

The scan ports have no functional use. They are given the intake budget so that no endpoint
goes untimed.

Shift mode holds ``scan_en`` and ``scan_mode`` at 1. Only the scan ports have a shift budget
in the specification. The functional ports are given the same quarter period because scan
flops still launch and capture through them.

.. list-table:: Shift mode
   :header-rows: 1
   :widths: 30 30 20 20

   * - ports
     - clock
     - budget (ps)
     - of the period
   * - ``scan_in``, ``scan_out`` except bit 6
     - ``clk``
     - 2,500
     - 25%
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``hclk``
     - 2,500
     - 25%
   * - every functional port, on its own clock
     - ``clk`` or ``hclk``
     - 2,500
     - 25%

The resets and the clock crossings are bounded in both modes rather than budgeted. Each reset
arrives at 0 on the edge of its own clock and must reach its synchronizers within one period
of that clock (1,250 ps for ``rst_n`` and 2,500 ps for ``hresetn`` in functional mode,
10,000 ps in shift), with no hold check. A path between the clocks is bounded by one period
of the receiving clock in the same way.

Run 07 met these constraints with +7.4 ps of setup at SS and +0.5 ps of hold at FF, in both
modes and at every corner (sign-off ``slack``). Hold at the inputs was closed with the
``BUFx2`` driver and a minimum delay of 0. A faster driver at the top leaves less hold margin
there, so the top checks hold at these pins with its own drivers.

Clocks
------

``clk`` is the 800 MHz main clock. ``hclk`` is the 400 MHz fabric clock of the AHB-Lite slave.
Both come from outside the block through their west pins, and they are asynchronous, with no
phase relation between them. The only crossings are inside the control unit. An access
crosses as a request toggle and returns as an acknowledge toggle, each through a two-flop
synchronizer, and the data beside them are held until the toggle has been seen. The
remaining synchronizers carry the resets. The full list is in the Eudora-SCH specification,
Control unit, section Crossing list. No crossing needs a constraint at the top.

The ``clk`` tree is fed from its west pin and has to reach flops across the whole 346 um
strip. A buffer at the pin drives a trunk to the middle of the strip, and from there a
balanced spine ends in eight taps along the centre line, as described in the Eudora-SCH
specification, section Clocks. ``hclk`` feeds only the slave and the fabric half of the
crossing at the west end, so its tree is short.

.. list-table:: Clock insertion (latest and earliest clock pin, late and early arrival)
   :header-rows: 1
   :widths: 46 14 14 26

   * - figure
     - SS (ps)
     - FF (ps)
     - from
   * - ``clk``, latest clock pin
     - 452.1
     - 307.0
     - run 11, flow
   * - ``clk``, earliest clock pin
     - 344.6
     - 229.3
     - run 11, flow
   * - ``clk``, spread of the port registers about their mean
     - 17.5
     -
     - run 11, flow
   * - ``hclk``, latest clock pin
     - 128.7
     - 75.5
     - run 11, flow

Test
----

All flops are scan flops. The flow stitches 16 chains by placement and stitches them again
by clock leaf once the tree is built. Each chain stays within one clock domain, so no chain
needs a lockup latch. Chain 6 (``scan_in[6]`` to ``scan_out[6]``) holds the ``hclk`` flops
and shifts on ``hclk``. The other 15 shift on ``clk``.

In run 11 the ``clk`` chains held 649 or 650 flops and the ``hclk`` chain 99, and
``make scan-flush`` shifted all 16 on the final netlist at their traced length and polarity.
The kit's scan flop has only an inverted output, so every element inverts and a chain of odd
length returns its input inverted. The order and polarity of each chain are in the flow's
chain report, ``build/flow/4_1_scan_reorder.rpt``. The hand-off views do not include it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - function
   * - ``scan_en``
     - Shift enable. Selects the scan input of each flop and opens the clock gates through
       their test enable.
   * - ``scan_mode``
     - Test mode. Holds the four synchronized resets inactive, so that the chains alone
       control the flops behind them.

Both are low in functional operation. The shift constraints set both high and run each clock
at a 10 ns period, with the 2.5 ns budgets given above. We constrain exactly two modes,
``func`` and ``shift``. No capture or other test mode has constraints of its own.

Supply
------

The block has one supply domain, ``VDD`` and ``VSS``, analysed at 0.7 V. The grid takes its
supply only from above, on the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 58

   * - layer
     - direction
     - width (um)
     - use
   * - M1, M2
     - east to west
     - 0.018
     - rails along the cell rows
   * - M8
     - east to west
     - 0.22
     - one strap over every rail, of the rail's net
   * - M8
     - over macro pins
     - 0.3 (0.7 on ``fakeregfile_64x64``)
     - one strap over every macro supply pin, ending 0.1 um past each end of the pin
   * - M9
     - north to south
     - 0.7
     - VDD and VSS alternating every 1.2 um, so 2.4 um between straps of one net. These are
       the block's supply pins, 144 of each net over the height of the core.

Stacked vias join each M9 strap to every rail of its net with two cut columns, and to every
macro supply pin of its net with four. The reasons for these widths and counts are in the
Eudora-SCH specification, section Power.

No document gives the chip's bump positions over the block, so the grid and every drop
figure assume an array of our own. It has two rows of 16 um square pads across the die, at a
quarter and three quarters of the die height. Each rail's bumps are 50 um apart along a row,
and the rows are staggered so that VDD and VSS alternate every 25 um. That makes 14 bumps
for each rail. Each bump feeds its rail at points 4 um apart along every M9 strap of its net
under its pad, 392 points for each rail.

.. list-table:: Assumed bump centres
   :header-rows: 1
   :widths: 14 10 38 38

   * - row
     - y (um)
     - VDD x (um)
     - VSS x (um)
   * - south
     - 22.68
     - 12.5, 62.5, 112.5, 162.5, 212.5, 262.5, 312.5
     - 37.5, 87.5, 137.5, 187.5, 237.5, 287.5, 337.5
   * - north
     - 68.04
     - 37.5, 87.5, 137.5, 187.5, 237.5, 287.5, 337.5
     - 12.5, 62.5, 112.5, 162.5, 212.5, 262.5, 312.5

The chip must confirm bumps at these positions or give the real ones. The flow writes the
source points for sign-off from this array, so a new array means new source points and a new
drop analysis.

Drop and power
--------------

The limit is a static drop of 2% on each rail. The figures below are estimates. The SRAM
views are typical only, each macro is charged its locked power (1.5 mW for a
``fakeram_256x64``, 1.2 mW for a ``fakeregfile_128x64`` and 0.8 mW for a
``fakeregfile_64x64``) on top of its Liberty power, the cells run at the timer's default
activity, and the bumps are the assumed array above.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - value
     - from
   * - static drop at sign-off
     - 1.70% (11.9 mV)
     - run 11, sign-off ``ir``
   * - static drop, flow estimate, VDD and VSS
     - 1.86% and 1.80%
     - run 11, flow
   * - power of the block
     - 94.9 mW
     - run 11, sign-off ``power``
   * - of which macros, Liberty and locked power
     - 81.7 mW
     - run 11, sign-off ``power``
   * - of which the clock network
     - 4.96 mW
     - run 11, sign-off ``power``

Hand-off views
--------------

``make views`` builds the hand-off views of the frozen layout in ``build/views/eudora_sch``
from ``build/flow``, and those of the late change's ECO layout in
``build/views/eudora_sch_eco`` from ``build/eco/flow``. Each set is written from its final
database. The frozen set depends on the final database in ``build/flow``, so the target
builds that first when it is missing or out of date, which takes a whole layout run. Each
view rests on the typical-only SRAM models, so figures read from them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``eudora_sch.gds``
     - the final layout
   * - ``eudora_sch.v``
     - the final netlist, with the scan chains
   * - ``eudora_sch.lef``
     - the abstract, with the pins above and M1 to M9 obstructed
   * - ``eudora_sch_ss.lib``, ``eudora_sch_tt.lib``, ``eudora_sch_ff.lib``
     - timing models at SS, TT and FF, each with a report of its worst paths
       (``eudora_sch_CORNER.rpt``)
   * - ``eudora_sch_rcx_patterns.spef``
     - the parasitics of the final layout, extracted with the kit's one set of rules
   * - ``eudora_sch_func.sdc``, ``eudora_sch_shift.sdc``
     - the constraints of each mode, written on the final layout with the tree built

Each Liberty corner is written in a session of its own, so that a fast corner never takes the
slow corner's delays. The models are written from the functional constraints without
``set_driving_cell``, because the top's own cells drive the ports and a driver in the model
would be counted twice in every arc. The mode constraints keep the driver and the loads
that the block was closed with.

The kit gives one set of extraction rules (``rcx_patterns.rules``) and no RC corners, so the
layout is extracted once and the SPEF is named for that set. Every Liberty corner was
written with this one extraction, and the top should read it at each of its corners. No
RC-best or RC-worst view exists.

Open items
----------

The README gives the current state of each item below and the latest figures.

* The frozen block gives SIGNOFF PASS on its layout (run 21, built again in runs 23 and 24), but
  its own clock check fails on insertion. DRC ran
  in 70 of the die's 350 windows, and the kit has no antenna rules.
* The ``clk`` insertion delay (435.1 ps at SS in run 21, late arrival) is over the plan's
  300 ps.
* The late change (``eudora_sch_eco``) is built by its ECO flow on run 21's frozen layout and
  gives SIGNOFF PASS (runs 22, 23 and 24, setup +14.8 ps, hold +8.9 ps); its own clock check fails on
  insertion, as the frozen block's does. Its ports, outline, pins and macro placement are
  those of the frozen block. Its die-state macros' write clocks are delayed by pad buffers (127 and 147 ps at SS
  after the read clocks, run 12, extracted), which the top sees only inside the block.
* Release 1.0 is commit 002692c, built by one clean call of ``make signoff`` (run 23); both
  designs passed ``signoff run --release``. At 9edf1fe, which adds bench runs and installs the
  Python packages that make needs, with no change of RTL, constraints or flow, run 24 built
  the same layouts and both designs passed ``signoff run --release`` again. The hand-off views
  were not written from either build.
* The chip's bump positions are not known, so every drop figure rests on the assumed array.
* After a channel's first release, a command accepted later with an earlier deadline than
  commands already parked leaves after them, as described in the Eudora-SCH interface,
  section Order.

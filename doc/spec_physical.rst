Sizes and margins
-----------------

Macro area. Ten ``fakeram_256x64`` of 16.72 x 42.0 um (702.2 um2), five
``fakeregfile_128x64`` of 8.36 x 33.6 um (280.9 um2) and three ``fakeregfile_64x64`` of
8.36 x 28.0 um (234.1 um2) make 9,129 um2.

Heap levels in flops. The first full synthesis and placement with six flop levels gave
60,215 placed cells (runs/01_heap6.rst). Moving level 5 into a register file removes 992 key
flops and about 4,000 cells, and adds one macro, so ``HEAP_FLOP_LEVELS`` = 5 comes nearest
the planned 50,000 placed cells (51,915 in runs/02_heap5.rst).

Core. The requirements fix the starting utilization at 52%, counting standard cells and
macros over the core, and the outline at 4:1. With a synthesized cell area ``A`` the core area
is ``(A + 9,129) / 0.52`` and its height is the square root of a quarter of that. The flow
computes both from the real synthesis (flow/floorplan.tcl). With ``A`` = 6,390.4 um2 of the
frozen netlist the core is 345.6 x 86.4 um (29,859.8 um2). The die adds 2.16 um on each side
and measures 349.92 x 90.72 um (31,744.7 um2). The outline was fixed at RTL freeze in
flow/config/outline.tcl, and the sign-off configuration holds the run to it as goals.

Cycle budget. The period is 1,250 ps. Setup uncertainty takes 30 ps and the 5% late derate
about 55 ps of a full-length path, which leaves about 1,150 ps of logic and wire on a
flop-to-flop path at SS. A macro read costs 240 ps of clock to output (218 ps in the view, with its 10%
derate) and a macro write 55 ps of setup, so a level of the heap has
about 850 ps for its compare, select and write-back.

Port budgets. The outside world takes 500 ps of the cycle on intake and miss warning, 560 ps
on dispatch and credits, 625 ps on completion and 1,250 ps of the 2,500 ps ``hclk`` cycle on
AHB-Lite. Every port meets a flop directly (a skid buffer or an output register), so each
port path inside holds one buffer tree and the wire from the pin, within 600 ps on the
tightest.

Latency. Without contention a command is eligible 3 or 4 cycles after its accept (limit 5),
and ``disp_valid`` rises 5 cycles after its pop (limit 6). The datapath section derives both.

Floorplan
---------

The block is a strip between the command processor (north) and the channel-sequencer row
(south). The macros stand in one row along its centre line with their pins (all on the west
edge, M4) facing a channel, and logic fills the bands to the north and south and the channels.
Signals cross the macros on M5 to M7. From west to east:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - region
     - share
     - contents
   * - control
     - 9%
     - AHB-Lite slave, crossing, registers, counters, reset synchronizers, every west-edge pin
   * - predictor
     - 24%
     - latency copies A and B and die-state copies A and B in the row. The intake read path
       is placed north, the dispatch read path, completion and credits south. Intake and
       miss-warning pins sit on the north edge above it, dispatch, credit and completion pins
       on the south edge below it.
   * - command store
     - 45%
     - four mirrored bank pairs sharing one pin channel each, free map and write path north,
       read path and parked lists south
   * - heap
     - 22%
     - level 6 to 9 macros in level order eastwards, level 6 next to the store. The flop
       levels and free-slot counts spread over the bands of the two eastern store pairs too,
       so no region is placed above about 60%.

The pop path runs west only (heap root, store, predictor, dispatch pins), one register hop per
crossing. The dispatch predictor region keeps its local density under 60% as room for the
late change, which adds 128 flags beside the copy B macros.

Clocks
------

``clk`` enters at the west end, and the flops it feeds spread over the whole 346 um strip,
so the tree is built from the strip's length (flow/clock_trunk.tcl). A buffer at the port
drives a trunk with repeaters at most 70 um apart to the middle of the strip. From there a
balanced spine of three levels with a fanout of two runs along the centre line and ends in
eight taps, each serving 43 um of the strip. Every free register goes to the tap of its
region. Each clock gate takes its clock one spine level above the taps, so that a gate and
the builder's tree below it are as deep as a tap and its tree. The builder then grows a tree
below each tap, each gate and ``hclk`` (SLVT buffers, clusters of 20 sinks within 25 um, clock
wires estimated on M5).

The builder balances each of its trees alone, so flow/clock_balance.tcl balances the branches
at SS. An early branch gets delay buffers at its root until its mean arrival is within half a
buffer of the latest one. Each macro gets a buffer beside its clock pins, fed from the latest
clock net within 30 um that does not make it later than the registers that read and write it.
A driver whose sinks see more than 60 ps of slew at SS is sized up, and one that is still slow
at the largest size is split, with the copy taking the farther half of its loads. Sign-off
allows 60 ps at TT. Clock gates sit behind ``sch_clock_gate``, one for each heap level, table
path and register group, with ``scan_en`` as their test enable.

The plan's targets are an insertion delay under 300 ps and port registers within 30 ps of
their mean arrival. The port registers meet it, and the insertion delay does not. Insertion is
the latest clock pin's late arrival at SS. Early and late arrivals at one corner differ by
about 12% on this tree, and until run 11 the clock report read the early one, so runs 07 to
10 give insertion about 55 ps too low. On run 10's final database the latest pin arrives at
450.9 ps late (395.8 ps early). Along that path the clock input and port buffer take 67 ps,
the trunk to the middle 69 ps, the spine 115 ps, the balance pads 51 ps (up to 95 ps on other taps), and the tap
with the builder's three levels below it 149 ps. A straight trunk with repeaters and feeds cut
by sink count (run 11, third design) came out no faster, since the depth below a tap or gate
stays at two or three builder levels for 250 sinks as for 1,400 and the east end lies 340 um
from the west pin. The pin position is frozen. The figures of each run are in runs/.

Once the tree is built, the chains are stitched again by clock leaf (flow/scan_reorder.py), so
that a shift path joins two flops of one leaf and does not cross the skew between leaves.

Power
-----

M1 and M2 carry the rails, and M8 and M9 the straps, with stacked vias down to the rails and
the macros' pins. Signals use M1 to M7. The static drop is at most 2% per rail, with each
256x64 counted at 1.5 mW, each 128x64 at 1.2 mW and each 64x64 at 0.8 mW (23.4 mW for the 18
macros). The heap end draws about 3.3 W/mm2 against 2 W/mm2 on average, so the mesh is sized
for it. The supply is fed at the chip's bump positions over the strip, each bump as source
points along the straps under its pad. No document gives those positions, so we assume two
rows across the die with each rail's bumps 50 um apart and 16 um pads
(flow/config/power.tcl). flow/power_grid.tcl writes them as sign-off's ``power.sources``
(signoff/eudora_sch.power.toml).

* M9 straps run north to south, 0.7 um wide, VDD and VSS alternating every 1.2 um (2.4 um a
  net). 0.7 um is the widest strap that keeps the 0.5 um spacing at that pitch.
* M8 carries a 0.22 um strap over every rail and a 0.3 um strap (0.7 um on the 64x64 files)
  over every macro supply pin, each of the net below it. pdngen keeps its stacks clear of any
  M8 shape, so flow/pdn.tcl draws these straps itself after pdngen.
* Stacks join each M9 strap to every rail of its net with two cut columns, and to every macro
  pin of its net with four. More columns leave pads on M5 and M6 wider than the floorplan
  check allows.

Without M8 over the rows, a strap that no pad of its net covers (18 um of every 50 um) was fed
through the rails at about 15 ohm a square, and the macros had only four to eight stacks
each. With the grid above, the flow's estimate is 1.60% on VDD and 1.61% on VSS. Note that
both the flow's solver and sign-off add the locked macro powers to the macros' own Liberty
power. With the locked powers alone the estimate is 1.16% and 1.27%. The grid takes 11% of
the routing capacity on M3, 16% on M5 and 17% on M7.

Scan
----

Every flop is a scan flop, stitched by placement after detailed placement
(flow/scan_chains.py) and stitched again by clock leaf once the tree is built
(flow/scan_reorder.py), which keeps each chain's members, ports and length. Each clock
domain gets chains in proportion to its flops, so ``clk``
has 15 chains of 564 or 565 flops and ``hclk`` one of 99, and no chain needs a lockup latch.
The ``hclk`` chain always takes ``scan_in[6]`` and ``scan_out[6]``, which the constraints time
on ``hclk``. ``scan_mode`` holds the resets inactive and ``scan_en`` opens the clock gates.
No chain ends on the first stage of a synchronizer. The kit's scan flop has only ``QN``, so
every element inverts, and a chain of odd length returns its input inverted. Flops with an
asynchronous reset keep their cell and take an AO22 in front of ``D``.

Sign-off does not trace chains, so ``make scan-flush`` shifts every chain of the final netlist
in Icarus, with cell models written from the kit's Liberty at run time, and compares the
length and polarity at each ``scan_out`` with a trace of the netlist and with the flow's chain
report.

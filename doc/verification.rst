Verification
============

The block is checked by one self-checking testbench, ``tb/eudora_sch_tb.sv``, written from the
interface and the Python model, and by sign-off, which runs it on the RTL, on the synthesized
netlist and on the final netlist. A few checks of our own cover what sign-off does not
measure. Figures below name the run record or the commit that gave them.

Bench runs
----------

A run names its first test with ``+test=`` and can name more with ``+then=``, which follow it
in turn. Every test starts from power-on. Before a test of ``+then=`` the bench makes the final
checks of the test before it and returns its knobs and its records by tag to their power-on
values, and tags are counted from 1 again. A test written as ``name:seed`` in ``+then=``
reseeds ``$urandom`` with that seed, draws the ``hclk`` start offset from it and restarts
``hclk`` on a falling edge of ``clk``, as a run does at time 0. It then sees the stimulus of a
run of its own with ``+seed=`` set so. Sign-off takes twelve runs at most, so the two long
parked-order tests follow the two short runs of the same area, ``intake_order`` follows
``die_state`` and ``scrub_order`` follows ``deadlines``.

Both resets start high and fall at time 0, so every flop with an asynchronous reset clears
before the first clock edge, whatever state it powers up in. Most runs start from zeros, as
Verilator does by default. ``test=latency`` starts from all ones
(``+verilator+rand+reset+1``) and ``test=capacity`` from random state
(``+verilator+rand+reset+2``, Verilator seed 7), so a register that the reset leaves out shows
at the ports. Sign-off's gatesim check adds its own start states after these, and they take
precedence.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - what it checks
   * - ``test=workload``
     - the sustained rate (one insert and one dispatch every four cycles) with channel 0
       starved and channels 1 to 15 at the rate
   * - ``test=random`` seeds 1 and 2
     - random traffic against the model; seed 2 keeps channel 9 without credits and reads its
       dies' ``DIE_BUSY`` while traffic runs
   * - ``test=latency``, from all ones
     - accept to eligible and pop to dispatch, at the ports and by RTL assertions
   * - ``test=registers``
     - every register, bad accesses, credit writes and saturation at 255
   * - ``test=reset`` seeds 5 and 6
     - each reset alone and both, at the minimum length, mid-traffic and in every ``hclk``
       cycle of an access; both resets pulsed with ``scan_mode`` high
   * - ``test=capacity``, from random state
     - the 1,024th command waits at the port, with distinct shuffled deadlines
   * - ``test=starved``, then ``random_starved:11``
     - ``starved``: parked commands, credit returned at offsets 0 to 10 around a pop.
       ``random_starved`` (seed 11): a record that leaves as a new pop of its channel parks, at
       offsets 0 to 10, at the tail and at the head. Then random traffic with one channel
       starved for long stretches and its credits returned at random. The first release of
       each list that starts empty must be its earliest key.
   * - ``test=deadlines``, then ``scrub_order``
     - ``deadlines``: overdue and far deadlines against the clamped keys. ``scrub_order``: the
       scrub visits die 0 first after a reset and then the dies in rising order. The interval is
       set to 4,000 cycles and the time base jumps by 2^30 + 5,000 ticks before the first
       visit, so every die holds a stale time. Halfway between the second visit and the third,
       dies 0 and 1 must read the new ``now`` and dies 2 and 127 the times that the sweep wrote.
   * - ``test=die_state``, then ``intake_order``
     - ``die_state``: die-state operations in every order of offsets 0 to 8, the scrub, and
       the two-entry completion buffer. ``intake_order``: a ``DIE_BUSY`` read of die 107 whose
       address phase starts 1 to 4 cycles before the accept of a program of the die, an erase
       of the die 2 cycles after the program and a completion of the die 2 cycles after that,
       at 12 ``hclk`` phases across one ``hclk`` period (``hclk`` is restarted with the bus
       idle). Both predictions, the read and the final ``DIE_VT`` and ``DIE_BUSY`` must match
       an order of the five die-state operations in which each intake comes ahead of its own
       dispatch.
   * - ``test=parked_deadline``, then ``release_worst:1``
     - ``parked_deadline``: a command accepted after another of its channel was parked, with
       an earlier deadline, must leave first (design review SR-5). ``release_worst``: 1,024
       commands parked on one starved channel, with shuffled deadlines, and the 1,025th held at
       the port. The first credit must release the earliest key and later credits the head,
       each with ``disp_valid`` within 8 cycles of the credit. With traffic for the channel the
       full list must then drain at one dispatch every four cycles. With every channel eligible
       the release must come within 54 cycles. Last, the record cases run on each channel in
       turn: a later park that is not earlier must leave the record alone, a record that leaves
       from the tail must hand the tail word back to its predecessor, and a park in the leave
       cycle of a record behind the head must only append (offsets 0 to 10).

The two parked-order tests used to run as a second bench of the same top, which sign-off
counts for coverage and mutants but not at a release. We checked the move with a copy
of the bench that prints every handshake, credit pulse, reset edge and AHB transfer, counted
from the start of its test. The twelve runs print the same traffic as before, and so do
``release_worst`` and ``random_starved`` (seed 11) in their new runs and in runs of their own.
The one difference was ``hreadyout`` at the first ``hclk`` edge of the power-on reset, which
the block drives high once ``hresetn`` falls; in that bench both resets were low from time 0.
At bde424c sign-off's gatesim check (``--only gatesim``) passed all twelve runs of both
configurations on their synthesized netlists, from all four start states. The final netlists
were not simulated, because that build had no layout. Run 19's sign-offs (a8b7a03) then ran
gatesim on both final netlists as well, 24 of 24 items for each configuration.

The completion buffer is checked on a quiet block with the time base frozen. A single
completion is followed 0 to 8 cycles later by a pair, so that one pair arrives just as the
predictor takes the single entry. The testbench tracks the two entries with the slot timing
(an entry is taken in the third cycle after its read starts) and expects ``cpl_ready`` high
exactly when fewer than two completions are held. A burst of eight completions then gives
each die its own positive correction, and ``DIE_VT`` and ``DIE_BUSY`` must read exactly
``now`` plus that correction.

Scoreboard windows
------------------

The scoreboard takes die-state operations of one die more than 12 cycles apart
(``ORDER_WINDOW``) to be in port order, and judges each pop against commands accepted at least
24 cycles before it. The interface allows 76 and 68 cycles under a worst legal load (sections
Predictions and Rate and latency), so the bench could fail a correct block under such a load.
No run has failed on either window, and they are left as they are.

Bench fault: latency writes in flight
-------------------------------------

Up to commit 2e89ebf the bench applied a ``LAT_DATA`` write to its model only when the AHB
transfer had ended. The block writes both table copies before its response, and the
interface (section Registers) lets a prediction in flight use either value. ``test=reset``
writes latency entries while random traffic runs, so a dispatch that read the entry during
the transfer was judged against the old value only. On the synthesized netlist, seed 6 wrote
0x311 into die 78, class 5 at cycle 11,904 and expected 219 where the block correctly gave
904 at cycle 11,924. The RTL failed the same way for seeds 8, 15, 31 and 36 of 1 to 40. Seed 6
passed on the RTL and the final netlist only because the bench's processes draw their random
words in another order in each build, so one seed gives each build different traffic.

The model now keeps the entry's other value from the address phase until the transfer ends,
and the dispatch, intake and completion checks accept the range between the two. The
stimulus is unchanged. The failing run and ``test=reset`` for seeds 1 to 40 on the RTL and 11
to 30 on the synthesized netlist passed with it, in a copy of sign-off's simulation outside
sign-off. Sign-off's own bench and gatesim checks (``--only lock,design,bench,gatesim`` on the
synthesis of the frozen RTL) then passed every run, ``synth/test=reset,seed=6`` from all four
start states. The late change's bench had already handled the same case in its own way, and its
patch now applies to the corrected bench with its result unchanged.

Coverage and mutants
--------------------

Both were measured by sign-off at commit 9edf1fe, for the frozen design with

.. code-block:: sh

   make function THREADS=3    # signoff run ... --only lock,design,bench,coverage,mutants

and for the late change with ``make eco-function THREADS=3``, which builds the patched tree
and runs the same checks on its configuration. Neither configuration has a second bench, so
the bench's twelve runs are all that a release counts. The simulation times are wall time,
taken while a layout ran on the same machine.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - frozen design
     - late change
   * - runs passing
     - 12 of 12
     - 12 of 12
   * - simulation time of all runs
     - 8.9 s
     - 17.2 s
   * - lines covered
     - 992 of 994
     - 1,013 of 1,015
   * - branches covered
     - 538 of 541
     - 549 of 552
   * - mutants caught, whole draw
     - 30 of 30
     - 30 of 30
   * - mutants caught, control draw
     - 18 of 20
     - 18 of 20

Two mutants of the control draw were proved equivalent and replaced. With the parked-order
tests in a second bench a release counted 15 of 20 control mutants for the frozen design and
16 of 20 for the late change. Three branches are not reached in
either configuration:

* ``sch_dispatch_credits`` taking a credit at zero, which needs a ``CREDIT`` write while the
  channel is busy. The interface forbids it and an assertion checks it.
* the ``else`` of the register clock gate's process in ``sch_regs``, which gets no clock edge
  while the gate is closed.
* the carry into a counter's upper 16 bits, which needs 65,535 events since the last clear,
  more than twice the longest run.

Three control mutants sit in the record logic of the parked lists, and each changes one
channel only (12 for 100, 5 for 103 and 108). The record cases of ``test=release_worst`` run
on every channel, and in the ``parked_deadline`` run they kill all three in both
configurations:

* 100, the record key loaded in every cycle except a park into an empty list. After parks
  with offsets 5000, 4000, 4500 and 4200 on channel 12 the record key follows the 4500 park,
  the 4200 park then takes the record, and it leaves first instead of the 4000 one.
* 103, the tail word kept when the record leaves from the tail. The next park writes the
  record's bits 95:64 into the predecessor's high word, and the predecessor is dispatched with
  the record's flash address.
* 108, the leave term dropped from the condition of the record update. It is not equivalent.
  A park with an earlier key in the cycle in which a record with a predecessor leaves then
  becomes the record and takes the old tail as its predecessor. At the arrival the link is
  written into that tail and not into the leaving record's predecessor, which still links to
  the freed entry. That entry re-enters later, and in the test the leaving command is
  dispatched a second time. On every channel the park falls in the leave cycle at two of the
  11 offsets.

Two control mutants survive in both configurations. We argue both equivalent by reasoning
only (Run 04, where they are numbered 101 and 104), so no test can kill them:

* 102, the read enable of the level-6 key register file stuck at 1, so the macro reads in idle
  cycles too. The forwarding flags beside it still follow the real read enable, and the heap
  uses the read data only in the cycle after a real read, because an operation stays exactly
  one cycle in each stage.
* 106, the parked lists' head pointers not cleared by reset. Reset empties every list, the
  first park into an empty list writes its head, and a head is read for a release only while
  its channel is eligible, which needs a parked command.

Neither was proved by sign-off's equivalence search within its time limit.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - check
     - fails when
     - bad input
   * - ``scripts/check_reset_x.py``
     - a control output is X or Z after both resets, through 600 idle cycles and a read of
       every register (Icarus, four states, flops not initialized)
     - ``tests/cases/reset_x``: a unit with one register left out of its reset
   * - ``scripts/check_ahb_reset_edge.py``
     - an AHB access gets a response that AHB-Lite or the interface (Reset) does not allow when
       ``rst_n`` alone falls near the end of a read's wait (below)
     - ``tests/cases/ahb_reset_edge``: the slave with its acknowledge event cleared by the
       crossing reset, under readers that do not share that reset
   * - ``scripts/scan_flush.py``
     - a chain of the final netlist shifts at another length or polarity than its trace and
       the flow's report, or shows X after it has filled
     - ``tests/cases/scan_broken``: chains crossed, undriven and one flop short
   * - ``scripts/check_layout_figures.py``
     - SLVT cells over 32%, or utilization over 70%
     - ``tests/cases/slvt_heavy``, ``tests/cases/utilization_over``
   * - ``scripts/check_clock_spread.py``
     - insertion delay over 300 ps (the latest clock pin's late arrival, read from the hold
       checks), or a section or line of the clock report not understood
     - ``tests/cases/clock_insertion_over``, ``tests/cases/clock_report_truncated``
   * - ``scripts/check_floorplan.tcl``
     - a pin, macro row, layer or scan flop breaks the floorplan rules
     - ``tests/cases/pin_wrong_side``

The port-register spread is printed by the clock check but judged by sign-off's clocks
check, which holds the final layout to it at every corner. The latency bounds are asserted by
the bench. ``make own-checks-ci`` runs the reset checks and every bad input in CI, and
``make signoff`` runs all of them on the final database. The AHB reset-edge check also runs on
the late change's tree, in ``make eco-function`` and ``make eco-signoff``. The patches in
``tests/cases/completion_ready_stuck``, ``credit_no_saturation``, ``scan_mode_ignored`` and
``window_with_dispatch`` each made the bench fail when applied to a copy of the RTL.

Two more patches change one line each, and every run of the bench at 1312d0f passed with
either of them. At 9edf1fe each was applied to a copy of the RTL, and the bench was built as
sign-off builds it, and also without the RTL assertions, as sign-off's mutants check reads
the RTL:

* ``tests/cases/queue_rest_valid_reset``: the valid bits behind the head of the dispatch
  queues left out of the reset. Without the assertions the ten runs from zeros pass. From all
  ones (``test=latency``) the output queue holds three entries that were never pushed, and at
  cycle 315 ``disp_valid`` rises for tag 65,535, which the block never accepted. From random state (``test=capacity``)
  the same happens at cycle 347 with tag 4,395. With the assertions kept, the queue's "push
  into a full queue" assertion fires first in both runs.
* ``tests/cases/scrub_die_down``: the scrub steps down through the dies instead of up.
  ``scrub_order`` fails: after two visits die 1 still reads its sweep time 1, and die 127 reads
  the new ``now``. The other eleven runs pass.

AHB reset edge
--------------

A zero-delay simulation cannot show a reset that clears a flop just before a clock edge while
two registers read it through cones of different delay. The check therefore synthesizes
``sch_control`` with Yosys into generic gates and plain flops, with enables and synchronous
resets turned into logic in front of the D pin, and simulates that netlist in Icarus at 1 ps
resolution. Inputs from the rest of the block are tied low, so no sweep runs. The flops are
placed in two groups:

* the response group, every flop that drives a bit of ``hreadyout``, ``hresp`` or ``hrdata``,
  directly or through buffers and inverters
* every other flop on ``hclk``

The check fails if a response port has no flop behind it or no other flop is on ``hclk``.
Each D pin of a group is fed through a transport delay, and the same sweep runs with no
delay, with the response group 50 ps late and with the other group 50 ps late. Each of its
147 scenarios starts from a power-on reset of both domains:

* The master reads ``ID`` and has already placed a write of 0x0321 to ``TICK_DIV`` behind it,
  and a read of ``TICK_DIV`` behind that.
* A first scenario without a main reset finds Hd, the ``hclk`` edge after which ``hreadyout``
  ends the first read's wait.
* ``rst_n`` alone falls from 120 ps before to 20 ps after each edge from Hd - 2 to Hd + 2, in
  5 ps steps, and once half a cycle before Hd. It rises 30 ns later.
* Reads of ``TICK_DIV`` and ``ID`` follow 20 ``hclk`` cycles after ``rst_n`` rises.

Every access is judged by these rules:

* An ERROR is two cycles of ``hresp`` high with ``hreadyout`` low in the first. With no
  transfer in its data phase the slave answers OKAY at once.
* An access whose address phase comes 4 ``hclk`` cycles or more after the fall, while
  ``rst_n`` is still low, ends with ERROR.
* An access started 4 cycles or more after a rise, with ``rst_n`` high to its end, ends OKAY.
* A read of ``ID`` that ends OKAY returns 0x5C4E_0001, and a read of ``TICK_DIV`` a value
  that the ``tick_div`` output held during the access.
* A write that ends OKAY has set ``tick_div`` to 0x0321 exactly once by its end, and one that
  ends with ERROR never did.

The check takes about 5 s.

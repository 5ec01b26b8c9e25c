Design review
=============

The plan was reviewed twice before the RTL was written, each time by engineers who had no part
in it and worked from the requirements and the plan alone. They worked concrete cases through
it and reported the faults they could show. The first round (DR) was fixed in the plan itself.
The second round (SR) was fixed in the specification (doc/spec.rst and doc/interface.rst),
which therefore differs from the plan where the table says so.

Each row names the test or run that covers it. Bench runs are the ``+test=`` runs of
``tb/eudora_sch_tb.sv`` listed in design.json. The state of each run is in runs/ and the
README.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A die idle for more than 2^31 ticks reads as busy far in the future, and every later
       command to it gets a false miss warning.
     - high
     - A background scrub visits one die every ``SCRUB_INTERVAL`` cycles and rewrites stale
       times to ``now`` (rule changed by SR-6).
     - bench ``test=die_state``
   * - DR-02
     - A parked command kept a prediction made before its credit wait and left late with no
       warning.
     - high
     - Only the store index is parked. The command is predicted when it is dispatched.
     - bench ``test=starved``
   * - DR-03
     - One credit-starved channel stopped dispatch on all 16.
     - high
     - Shared parking, replaced by per-channel parked lists (SR-2).
     - bench ``test=workload`` (channel 0 starved while 1 to 15 run at the rate)
   * - DR-04
     - An intake and a completion on one die in the same cycles erased each other's change.
     - high
     - One die-state update pipeline with forwarding from every write in flight, made
       complete by SR-3.
     - bench ``test=die_state`` (every order of offsets 0 to 8)
   * - DR-05
     - Fixed write stages of two users met on one single-port memory.
     - high
     - Heap operations start on even cycles only, and every shared port gives each user
       fixed phases. Assertions on every port.
     - RTL assertions on every port, exercised by ``test=random``
   * - DR-06
     - A reset of one domain alone repeated a held AHB write or completed the next access
       with stale data.
     - high
     - Every crossing flop is reset by both resets, an access during either reset gets ERROR,
       and the minimum reset length covers the other clock's synchronizer (refined by SR-4).
     - bench ``test=reset``
   * - DR-07
     - AHB writes during the post-reset sweep were lost or overwritten with OKAY.
     - high
     - The sweep samples the default once, and accesses wait until the sweep ends.
     - bench ``test=reset``
   * - DR-08
     - A deadline far overdue compared later than one far ahead, and three keys could order
       cyclically.
     - medium
     - The key's deadline is clamped into ``[now, now + 2^20 - 1]`` and a root that waits
       longer sets a sticky flag.
     - bench ``test=deadlines``
   * - DR-09
     - Holding registers for parked commands were missing from the size budget.
     - high
     - Only indices are parked, in links through the store (SR-2).
     - cell count per unit at the first synthesis (runs/)
   * - DR-10
     - The heap region was planned at about 65% density and the region lengths exceeded the
       strip.
     - medium
     - Region shares that add up to the outline, and the heap's flop levels spread over the
       bands beside the eastern store pairs.
     - density per region at the first placement (runs/)
   * - DR-11
     - Static IR drop at the heap end would reach about 3%, or 6% with one source point a bump.
     - medium
     - M8/M9 mesh sized for the heap end, fed as source points along the straps under each
       bump pad.
     - sign-off ``ir`` passes at 1.70% with the assumed bump array (runs/07_freeze.rst)
   * - DR-12
     - The late change needs a program-in-flight flag that the die-state word lacks.
     - note
     - 128 flags in flops beside the copy B macros, in room kept free there.
     - the late change's own sign-off (not run yet)
   * - SR-1
     - With pops stopped by a full miss queue, 1,024 commands are accepted into a heap of
       1,023 nodes, and one is never dispatched.
     - high
     - Intake accepts only while the heap has a node for the command, counting keys on their
       way to the root.
     - bench ``test=capacity``
   * - SR-2
     - A 32-entry park buffer filled by one channel without credits stops all 16 channels,
       and hangs the block if that channel never gets a credit.
     - high
     - Per-channel parked lists linked through the store entries, so every command can wait
       there. The dispatched word carries the dispatch prediction, which frees store bits for
       the links.
     - bench ``test=starved``, ``test=random`` seed 2
   * - SR-3
     - Two die-state operations that read one die in the same cycle both saw the old value,
       and one update was lost.
     - high
     - One die-state operation is admitted per cycle, before its read, dispatch first. The
       losing operation waits whole and reads through forwarding.
     - bench ``test=die_state``
   * - SR-4
     - ``rst_n`` alone lost a waiting AHB access, and its release, synchronized to ``clk``,
       also released ``hclk`` flops.
     - high
     - Each side of the crossing is reset from both resets, released by a synchronizer on its
       own clock. The response state stays on ``hresetn``, and a waiting access ends with
       ERROR.
     - bench ``test=reset``
   * - SR-5
     - A parked command could be overtaken by a newer pop of its channel that met the
       returning credit first. Separately, a command accepted later with an earlier deadline
       left after the parked ones.
     - medium
     - A pop of a channel with parked or re-entering commands is parked behind them. The
       second half stays open: a channel's parked commands leave in pop order.
     - bench ``test=starved``; the open half fails in ``test=parked_deadline``, listed in signoff/pending
   * - SR-6
     - The scrub's ``max(now, time)`` raised busy-until during a long erase, so a late
       completion counted most of its overrun twice.
     - medium
     - The scrub rewrites a time only when it lies more than 2^30 ticks from ``now``.
     - bench ``test=die_state``

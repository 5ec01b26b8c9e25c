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
     - A background scrub visits the dies in turn and rewrites stale times to ``now`` (rule
       changed by SR-6).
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
     - Both toggles of the crossing are reset by both resets, an access during either reset
       gets ERROR, and the minimum reset length covers the other clock's synchronizer
       (refined by SR-4).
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
     - Each toggle of the crossing is reset from both resets, released by a synchronizer on
       its own clock. The response state stays on ``hresetn`` and sees ``rst_n`` only through
       synchronizers, and a waiting access ends with ERROR.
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

Parked order after freeze
-------------------------

The second half of SR-5 changed the dispatch after RTL freeze, so the change got the same
review before its RTL. The first proposal was a shared release search: before a channel
re-entered, one unit walked the channel's whole parked list in free store read cycles to find
its earliest deadline. The review broke it (PO-1), and the record of the earliest parked
command was built instead. PO-2 and PO-3 apply to the record as well and are fixed in it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PO-1
     - Channel 5 has two parked commands and gets its credits back while a new command of
       channel 5 arrives every 4 cycles. Each new pop is parked and moves the tail, so the
       search reads one entry every 4 cycles and never reaches the tail. Nothing leaves until
       the store is full, about 4,100 cycles later, and each release then rescans about
       1,021 entries. With all 16 channels starved and then released, the block dispatches one
       command per 130 cycles for as long as traffic continues.
     - high
     - The search was dropped. Any rule that searches a list on each release costs L reads,
       and the store has one read per slot. Each channel instead keeps a record of the
       earliest command parked since its list was last empty, updated by one compare at park
       time. The first release takes the record. Later releases go in pop order until the
       list has been empty (interface, Order).
     - bench ``test=parked_deadline``, ``test=release_worst``, ``test=random_starved``
   * - PO-2
     - A re-entry slot can also take an insert, since the heap takes inserts whenever
       ``pop_request`` is low. The insert's store write and the unlink of a record that is not
       the head fall in the same write cycle, slot + 4.
     - high
     - The P0 decision holds inserts for a re-entry slot whose record is not the head.
     - RTL assertion (store writers never meet), bench ``test=random_starved``
   * - PO-3
     - Channel 3 has list H, B with B the tail and the earliest. A pop of N with an earlier
       deadline is parked in the cycle that B leaves. A compare in that cycle makes N the
       best with B as its predecessor, and N is lost once B is freed.
     - high
     - A record leaves only once, and the leave marks it used in the same cycle, so a park in
       that cycle only appends. Whether the record was the tail is judged at arrival.
     - bench ``test=random_starved``
   * - PO-4
     - With ``now`` 1,000, a deadline of 990 and one of ``1,000 + 2^31 - 1`` compare the wrong
       way as 32-bit serial numbers, although the heap pops the first one first.
     - low
     - Records compare the 22-bit key offsets that the heap compares.
     - model tests
   * - PO-5
     - A shared search unit could pick the leaving channel again before its in-transit flag
       was set.
     - low
     - Not applicable to the record, which has no shared pick.
     - none needed

Late change
-----------

The program-suspend change (eco/) got the same review before its RTL, on its specification
and model as first written. Each fault below was fixed in the specification and the model
before the RTL was written (eco/doc.patch, eco/model.patch).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LC-1
     - The flag and one more compressor row in the update stage land on the worst path from
       the latency word, which had 27.6 ps of slack in run 07. A trial of the flag mux
       settled about 98 ps after today's entry, about -115 ps on ``write_word``.
     - high
     - The update stage computes the suspend and resume sum beside the flag and registers
       both. The flag only selects in the last prediction mux. The sum is added to
       busy-until in the write stage and to the prediction at P4.
     - the ECO's sign-off (slack)
   * - LC-2
     - An erase, then a program, then a read to one die: the flag was set at the program's
       dispatch, so the read was predicted from ``now`` as a suspension, although the die
       erases until 31,000.
     - high
     - The flag is set only when the program starts at once (busy-until not later than
       ``now``).
     - model tests, ECO bench
   * - LC-3
     - A lost program completion leaves the flag set with no way to see it, and later reads
       are predicted about 29,000 ticks early.
     - medium
     - The flag reads in ``DIE_FLAG`` through the die window. No die-state write exists, so a
       wrong flag stays until the next program completion of its die or ``rst_n``, and the
       interface says so.
     - model tests, ECO bench
   * - LC-4
     - A second read during one program is predicted without the first read's time, so its
       lateness is too small and its miss can go unwarned.
     - low
     - Stated in the interface as a lower bound.
     - model tests
   * - LC-5
     - At an exact 2^31 tie the model's serial maximum took the second operand, and the RTL
       the first.
     - low
     - The model takes the first operand.
     - model tests
   * - LC-6
     - The sum of four 16-bit entries and a transfer needs 18 bits, and a 16-bit row loses it.
     - low
     - The sums carry into the full 32 bits.
     - model tests

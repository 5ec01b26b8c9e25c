Command path
------------

The command path takes a descriptor at ``cmd_valid``, keeps bits 95:0 of it in the command
store, gives the heap a 32-bit key and the predictor an intake request, and later turns a key
popped from the heap into a dispatched command. Three units make it up: ``sch_intake``,
``sch_cmd_store`` and ``sch_dispatch``. The heap and the predictor are described in their own
sections.

Everything runs on the two-cycle rhythm of the time base. Heap operations enter the root only
in even cycles, so we call each even cycle a slot. A slot holds at most one heap operation
(an insert or a pop). A re-entry of a parked command also uses a slot, in place of a pop.
Every store access of a command is tied to its slot by a fixed offset, and that is what keeps
the store free of conflicts.

We use four events to state latencies:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - event
     - cycle
   * - accept
     - the cycle of the ``cmd_valid`` and ``cmd_ready`` handshake
   * - eligible
     - the cycle after ``insert_taken`` for the command's key
   * - pop
     - the slot in which ``pop_taken`` is high for the key, or the slot of a re-entry
   * - dispatch
     - the first cycle in which ``disp_valid`` is high with the command

Intake
~~~~~~

The intake pipeline has a two-entry skid buffer and one key stage. Entry 0 of the skid
buffer is always the head, so the clamp and the allocation work straight from flops.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - A0
     - handshake. The descriptor (bits 95:0) is written into the skid buffer. When no
       predictor request is waiting, the command's request (die, class, size) is loaded at
       the same edge.
   * - A1
     - the head is decoded and clamped: ``distance = deadline - now``, overdue when bit 31 is
       set, far when any of bits 30:20 is set. The offset is ``now[21:0]``,
       ``now[21:0] + 2^20 - 1`` or ``deadline[21:0]``. The store index is the free map's
       precomputed next index. The head moves to the key stage when it has raised its
       predictor request, the key stage is empty or inserting, and a free index is ready.
       The predictor reads the request's latency word.
   * - A2
     - ``insert_valid`` with ``insert_key = {offset, index}``, held until ``insert_taken``. The
       predictor admits the intake (A2 or later).
   * - A3
     - ``intake_grant`` of an intake admitted in A2
   * - insert
     - the first even cycle from A2 on in which the heap takes the key (A2 or A3 without
       contention)
   * - insert + 4
     - the store write of the entry, in the even cycle that the insert slot owns

The class is ``{op[1] ^ op[0], op[1], page}``, which gives the class pairs 0, 2, 3 and 1 for
the operation codes 0 to 3.

Without contention the key is presented in A2 and taken in A2 or A3, so the command is
eligible 3 or 4 cycles after the accept. Contention means a full skid buffer, a key stage
that waits on the heap (a pop won the alternation, the slot is held for a re-entry that
unlinks a record, or the heap is full), an earlier command's predictor request that is not
yet granted, or the free map's one-cycle gap after an allocation.

The predictor request is loaded from the command that becomes the head, at the edge on which
it enters entry 0 or, when another request is waiting then, at the edge that ends that
request's grant. It is held until ``intake_grant``. Requests are therefore raised one at a
time and in command order, and a command reaches the key stage only after it has raised its
own.

A command's intake must reach the die state before its dispatch. The dispatch's prediction
already holds the command's ``L``, and ``vt`` would otherwise count it twice. The heap can
take a key before its intake is granted, and the intake holds pops rather than keys to keep
the order, because holding the key until its grant would lose the insert slot whenever A2 is
even:

* While the heap holds a key whose intake is not yet granted, ``pop_hold`` is high and the P0
  decision requests no pop. With one request at a time, at most one key is in that state.
* A pop in slot ``s`` is decided in ``s - 1``. Every key in the heap then has its intake
  admitted by ``s - 2``, and the popped command's dispatch is admitted in its P2, ``s + 2``.
* Re-entries are not held, because a re-entering command was popped before.

Without contention the grant comes in A3, no later than the decision cycle of the first slot
that can pop the key, and the hold costs no slot.

The entry is written four cycles after its insert, not earlier, because that even cycle is
the one its slot owns in the store (see the port table below). The entry data shift through
two registers on even edges to get there. A pop of the key in the next slot reads the store
one cycle before the write, and the store forwards it.

Admission
~~~~~~~~~

``cmd_ready`` is a flop with an asynchronous reset. Its next value is computed from the next
values of three counts, so an accept in the cycle after it rises always has room:

* the skid buffer holds at most one entry,
* ``keys_claimed < 1023``, where ``keys_claimed`` counts accepts minus ``pop_taken``, that is
  the heap's entries plus every key accepted and not yet in the heap,
* ``entries_used < 1024``, where ``entries_used`` counts accepts minus store frees.

It is also low while ``sweep_busy`` is high and in the first cycle after reset. Since a parked
command has left the heap but keeps its store entry, either limit can stop the port. With pops
stopped the heap limit stops it at 1,023 commands. With every command parked the store limit
stops it at 1,024.

Because ``cmd_valid`` arrives late in the cycle, the counts and ``cmd_ready`` are computed
twice from flops, once for an accept and once without, and the handshake only selects one of
the two in the last mux before each register. The store frees come from a flop in the
dispatch, a cycle after the output handshake, so ``disp_ready`` has no path into the
admission.

The free map has one bit per entry in 32 rows of 32. A row summary bit per row is kept in
flops. The next index is found in two stages: the lowest row with a free entry and that row's
bits are registered, and the lowest free bit of the row is found in the next cycle. The second
stage masks the entry allocated in the cycle before, which the first stage could not yet see.
The result is not offered in the cycle after an allocation, so the map allocates at most once
every two cycles. That matches the heap, which takes at most one insert per slot.

Command store
~~~~~~~~~~~~~

The store has 1,024 entries in four banks of 256 (bank = index[9:8]). Each bank is a low and
a high ``sch_sram_256x64`` (``g_bank[b].u_low`` and ``g_bank[b].u_high``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - word
     - bits
     - content
   * - low
     - 63:0
     - descriptor bits 63:0
   * - high
     - 31:0
     - descriptor bits 95:64
   * - high
     - 41:32
     - link to the next command of the same parked list
   * - high
     - 63:42
     - zero

Each slot owns one odd cycle and one even cycle of the store. The read of slot ``s`` is in
``s + 1`` and its write, if any, is in ``s + 4``. A slot has at most one write. An insert slot
writes its entry, and a pop slot whose command is parked writes one link. A re-entry never
parks, and it writes one link only when its record leaves from behind the head (see Parked
lists). Such a slot takes no insert. Because slots are two cycles apart, the store sees at
most one access per cycle, on one bank.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 52

   * - user
     - macros
     - phase
     - timing
   * - dispatch read
     - low and high
     - odd
     - P1 of a pop or re-entry, in slot + 1
   * - intake write
     - low and high
     - even
     - insert slot + 4, from the second intake write register
   * - link write
     - high
     - even
     - pop slot + 4, two cycles after the park decision in P2, or re-entry slot + 4, two
       cycles after the arrival of a record that unlinks

Each write is loaded into its register on an even edge, so it is visible for one odd cycle
before its phase. A read in that odd cycle compares its index with both waiting writes and,
on a match, takes the waiting value in the next cycle instead of the macro's word.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - pop in slot ``s + 2`` of the key inserted in slot ``s``
     - the read in ``s + 3`` precedes the write in ``s + 4``, so the descriptor is forwarded
   * - re-entry of ``T`` (head or record) in the slot in which a pop is parked behind ``T``
     - the read of ``T`` precedes the link write, so the link is forwarded
   * - any other read of a written entry
     - the write was at least one cycle earlier, and the macro returns it
   * - intake write and link write in one cycle
     - cannot happen (one slot, one write, and an unlinking slot takes no insert) and is
       asserted

Assertions in the store check that no macro port has two users in a cycle, that reads are
only in odd cycles and that the two writers never meet. Read data are taken only in the cycle
after a read, so the macros' undefined output after an idle or write cycle is never used.

Dispatch
~~~~~~~~

The dispatch pipeline starts one command per slot at most, either a pop or a re-entry.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - P0
     - even. ``pop_request`` or a re-entry, decided in the odd cycle before and registered.
       For a pop the index comes from ``pop_key[9:0]``. For a re-entry it is the channel's
       record while the record is set, and its head otherwise.
   * - P1
     - store read of the whole entry
   * - P2
     - store data out. Channel = die[6:3]. A pop goes ahead when its channel has a credit, no
       parked command and no command in transit. Otherwise it is parked, and its key offset
       (``pop_key[31:10]``, carried from P0) is compared with the channel's record. A
       re-entry always goes ahead. A command that goes ahead takes its credit and raises
       ``dispatch_request`` (die, class, size).
   * - P3
     - the predictor works. The command is held in one register through P3 and P4.
   * - P4
     - ``dispatch_done`` with ``dispatch_prediction``. The command with its prediction is
       pushed into the output queue, and ``lateness = prediction - deadline`` is registered.
   * - P5
     - ``disp_valid`` when the output queue was empty. The warning is judged from the
       registered lateness and pushed into the miss queue.

A warning is raised when the lateness, as a signed 32-bit number, is greater than
``MISS_THRESHOLD``. Its data are ``{tag, lateness}`` with the lateness saturated at 65,535. It
is judged one cycle after the command is pushed, so the command can leave a cycle before its
warning or, when ``disp_ready`` is low, long after it.

The store entry is freed in the cycle after the ``disp_valid`` and ``disp_ready`` handshake,
from a flop, so the block never holds more than 1,024 commands.

The P0 decision is made in the odd cycle from registered state, with the next credit counts.
Takes come only in even cycles (P2), so the decision counts only the registered returns and a
register write, and the store data of a P2 never reach it.
Parked lists and records change only in even cycles, so nothing else can move between the
decision and its slot. A channel is eligible for re-entry when its list is not empty, no
command of it is in transit and it has a credit. When any channel is eligible, one re-enters
(round robin from the channel after the last one chosen) and ``pop_request`` stays low for
that slot. Otherwise ``pop_request`` is raised, unless the intake raises ``pop_hold`` (see
Intake). The heap may still give the slot to an
insert, except when the re-entry is a record that leaves from behind the head. The decision
then also registers ``insert_hold``, and the heap takes no insert in that slot.

Parked lists
~~~~~~~~~~~~

Each channel has a list of parked commands in pop order and a record of the earliest command
parked since the list was last empty. The list state is kept in flops: head and tail index, an
empty flag, an in-transit flag and the descriptor bits 95:64 of the tail. The links live in the
store. Because a list is limited only by the store, pops never stop for parking.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - record register
     - bits
     - content
   * - ``record_set``
     - 1
     - no command of the list has left since the list was last empty
   * - ``record_index``
     - 10
     - store index of the record
   * - ``record_key``
     - 22
     - key offset the record was popped with
   * - ``predecessor_valid``
     - 1
     - the record is not the head
   * - ``predecessor_index``
     - 10
     - the entry in front of the record
   * - ``predecessor_upper``
     - 32
     - descriptor bits 95:64 of that entry

A record is empty while its list is empty, set from the first park until the first leave,
and used after that until the list is empty again. Records compare key offsets as serial
numbers, as the heap does. An offset ``a`` is earlier than ``b`` when ``(b - a) mod 2^22``
lies in ``[1, 2^21)``. Only a strictly earlier command replaces the record, so on equal
offsets the record keeps the command parked first.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - event (even cycle)
     - effect on the channel
   * - park (P2), list empty
     - head, tail and record become the command, with no predecessor. The record is set.
   * - park (P2), list not empty
     - the link ``tail -> command`` is written in the slot's write cycle, and the tail moves.
       The command's bits 95:64 are kept as the new tail word. When the record is set, the
       channel does not leave in this cycle and the command is strictly earlier than the
       record, the command becomes the record, with the old tail and tail word as its
       predecessor.
   * - leave (P0 of a re-entry)
     - the record leaves while it is set, the head otherwise. The record becomes used and the
       list is marked in transit. When the head was also the tail and nothing is parked in the
       same cycle, the list becomes empty.
   * - arrive (P2 of the re-entry), the head left
     - the head becomes the link read with the old head, and the transit ends
   * - arrive (P2 of the re-entry), a record with a predecessor left
     - the predecessor's high word is written with ``{link, predecessor bits 95:64}`` in the
       write cycle of the re-entry slot, with the link read with the record. When the tail
       register still holds the record, the tail and the tail word become the predecessor's.
       The head stays, and the transit ends.
   * - leave and park in one cycle
     - the park only appends. When the head was also the tail, the link to the parked
       command is written and forwarded to the head's read, so the parked command becomes
       the head at arrival.

The first release after a list becomes non-empty therefore takes exactly the earliest of its
commands, since every park up to then was compared and nothing has left. Later releases take
the head, in pop order, until the list has been empty again, so the order is never worse than
pop order. While the record is set nothing leaves, so its predecessor stays in the list and
still links to it.

A record that leaves from behind the head goes through the slot as follows (slot ``s``):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - work
   * - ``s - 1``
     - decision. The channel's record is set and has a predecessor, so the record index and
       ``insert_hold`` are registered with the re-entry.
   * - ``s`` (P0)
     - leave. The record becomes used. The heap takes no insert in this slot. A park of the
       channel in this cycle (P2 of slot ``s - 2``) only appends.
   * - ``s + 1`` (P1)
     - store read of the record. A link to a command parked in cycle ``s`` is forwarded.
   * - ``s + 2`` (P2)
     - arrival. The record goes ahead and takes its credit. The link register is loaded with
       the predecessor, the record's link and the predecessor's bits 95:64. The tail moves
       back to the predecessor if it still holds the record.
   * - ``s + 4``
     - the predecessor's high word is written. No other write can fall in this cycle, since
       the slot has no insert and the P2 in ``s + 2`` is the re-entry's own, which never
       parks.

Two hazards decide this timing. A park in the leave cycle must not be compared, because it
would take the leaving command as the predecessor of a new record, and the new record would
be lost once the leaving command is freed. Whether the record was the tail is judged from the
tail register at arrival and not at the leave, because a park in the leave cycle has already
moved the tail, and the predecessor must then link to the parked command. The insert hold
costs the intake one slot at most once per list between two empty states.

Every channel compares the parked key with its own record, from flops, and the channel
decoded from the store data in P2 only selects which record is updated. One compare behind the
channel decode would add a 16-way mux and a 22-bit subtraction to the P2 path, which already
limits timing.

The SRAM has no write mask, so writing a link into the tail's high word needs the tail's
descriptor bits 95:64. We keep them in flops for each channel (512 flops) rather than read the
tail back. A read-back would need a second read in the slot, and the odd cycles are already
fully used when pops come in every slot. The predecessor's bits 95:64 are kept for the same
reason, and are taken from the tail word when the record moves.

The in-transit flag blocks a second re-entry of the channel until the leaving command's link
has been read and the list updated, so a channel re-enters at most once every two slots. It
also keeps the credit take of the leaving command ahead of the next decision, which reads the
credit count. A new pop of a channel with parked or moving commands is parked, so it never
takes a credit ahead of them. A re-entered command is predicted at its P2, against the die
state of that moment, and nothing is predicted or written for a command while it is parked.

A release costs one slot, whatever the length of the list. A ``credit_return`` bit high in
cycle ``t`` is counted from ``t + 1``, so the channel is eligible in ``t + 1``, is chosen in
the first odd cycle from then and re-enters in ``t + 2`` or ``t + 3`` when no other channel is
eligible and an output place is free. In the worst case every other channel is eligible too.
The round robin reaches a channel that stays eligible before it chooses any other channel
twice, so at most 15 re-entries come first. While ``disp_ready`` and ``miss_ready`` are high,
at least two of any three consecutive slots start a command (see Output and miss queues), so
the 16th start comes within 24 slots. The release therefore re-enters by ``t + 3 + 2 x 23 =
t + 49``, and ``disp_valid`` rises 5 cycles later, by ``t + 54``.

A known limitation remains. After a channel's first release, its later releases go in pop
order until its list has been empty. A command that is accepted after that release, with an
earlier deadline than commands parked before it, is appended behind them and leaves after
them. The order between channels is unchanged.

Credits
~~~~~~~

Each channel has an 8-bit counter, 8 after reset. ``credit_return`` is registered at the port
(one flop per channel), and a registered bit adds one in the next cycle, saturating at 255.
A dispatch takes one in P2. A return and a take in one cycle cancel. A ``credit_write`` sets
the counter and drops a return or take in the same cycle. The port arrives late in the cycle,
and without the register it would pass through the counters into the re-entry choice. The
counters drive ``credit_count`` for the registers. A take at zero cannot happen unless firmware writes a
counter while its channel is busy, and it is asserted.

Output and miss queues
~~~~~~~~~~~~~~~~~~~~~~

Both queues are first-in first-out with the head entry in flops, which drive ``disp_valid``
and ``disp_data`` or ``miss_valid`` and ``miss_data`` directly. The output queue has three
entries of 138 bits (the 128-bit dispatched word and the store index to free). The miss queue
has four entries of 32 bits.

A command reserves one place in each queue from P0. It gives the output place back when it is
parked or dispatched, and the miss place when it is parked, when it raises no warning, or when
its warning leaves. A place given back at a port handshake is released in the next cycle,
from a flop, so ``disp_ready`` and ``miss_ready`` drive only the queue heads. A slot is started
only if both queues still have a free place after all reservations (three and four places).
Pops therefore stop while either queue could not take what is in flight, and never overflow
it.

At the sustained rate of one start every two slots, at most two commands hold output places at
a time, so the late release costs nothing. With a start in every slot the command of slot
``s - 6`` leaves in the odd cycle before slot ``s`` and is released only after the decision, so
only every fourth slot finds all three output places held, and back-to-back starts then come
in three slots out of four. The miss queue with four entries keeps the sustained rate when
every command raises a warning.

Events
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - output
     - meaning
   * - ``event_accepted``
     - one-cycle pulse, a cycle after a ``cmd_valid`` and ``cmd_ready`` handshake
   * - ``event_dispatched``
     - one-cycle pulse, a cycle after a ``disp_valid`` and ``disp_ready`` handshake
   * - ``event_miss``
     - one-cycle pulse, a cycle after a warning is pushed into the miss queue
   * - ``event_parked``
     - one-cycle pulse, a cycle after a command is appended to a parked list
   * - ``parked_count[10:0]``
     - commands in parked lists now (a re-entering command counts until its P0)

Latency and rate
~~~~~~~~~~~~~~~~

The bounds follow from the tables above.

* Accept to eligible: A1 is the cycle after the accept, the key is presented in A2 and taken
  in A2 or A3, so eligible comes 3 or 4 cycles after the accept. The stated bound is 5.
* Pop to dispatch: the pipeline from P0 to the output queue is fixed at four cycles, and a
  command pushed into an empty queue is offered in the next cycle, so ``disp_valid`` rises 5
  cycles after the pop. The stated bound is 6.
* Accept to dispatch: a key taken in cycle ``t`` can be popped from ``t + 2``, and the
  command's intake is granted by then, so without contention ``disp_valid`` rises at most
  4 + 1 + 5 = 10 cycles after the accept, against the 12 of the interface.
* Accept to eligible with contention: at most 68 cycles, as follows.

  * A presented key loses a slot only to a re-entry that holds it or to a pop that wins it,
    and a pop wins at most once per key, since the heap then alternates. Re-entries and pops
    are starts, and a slot starts only while fewer than three commands hold output places, so
    at most five slots are lost in a row (a re-entry, a pop that parks, three re-entries). A
    key presented in cycle ``p`` is taken by ``p + 11``.
  * The command's request can be the third in a row (see Predictor, completion and time base,
    Admission). The second is admitted at most 1 + 52 = 53 cycles after the accept and granted
    in the next cycle. The command raises its request and moves to the key stage in the cycle
    after the grant, so its key is presented at most 56 cycles after the accept, taken by 67
    and eligible by 68.
  * When the key ahead still waits for the heap instead, the command waits behind it. The
    first request is then admitted by cycle 25 after the accept, and two keys of 11 cycles
    each follow, so the command is eligible by 52.

The sustained rate is one accept and one dispatch every four cycles. With keys and pops both
waiting, the heap alternates insert and pop slots. Each insert slot uses one store write and
one intake request, each pop slot one read, one ``dispatch_request`` and one output place. The
store, the predictor and the queues all take one operation per slot, so no slot is lost. A
re-entry slot with an insert hold passes the waiting key to the next slot, and it comes at
most once per list between two empty states, so it does not lower the rate.

RTL assertions check the bounds directly. The intake carries the accept cycle with each
command and asserts, for a command that found the pipeline empty and lost no even cycle to the
heap, that it is eligible within 5 cycles. It also asserts that no pop is taken while a key
in the heap waits for its intake grant. The dispatch carries the pop cycle and asserts that
every push into the output queue comes exactly four cycles after it, and that a push into an
empty queue is offered in the next cycle.

Size
~~~~

Flop counts from a generic synthesis (Yosys, assertions removed):

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - part
     - flops
   * - free map and next-index search
     - 1,116
   * - skid buffer, key stage, predictor request, store write registers, admission
     - 583
   * - parked lists (heads, tails, tail words, link register)
     - 928
   * - records (16 x 76 for state, index, key and predecessor)
     - 1,216
   * - output queue (3 x 138)
     - 417
   * - miss queue (4 x 32)
     - 132
   * - credits and registered returns
     - 144
   * - dispatch pipeline, reservations and free register
     - 275
   * - store port registers
     - 4
   * - total
     - 4,815

The total is about 2,000 flops over the plan's 2,800 for these units. The difference comes
from the parked lists and their records (the tail words and the predecessor words are 512
flops each) and the three-entry output queue. The dispatch pipeline carries the key offset
to P2 for the record compare (44 flops).

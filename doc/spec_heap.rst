Deadline heap
=============

The heap (``sch_heap``) holds up to 1,023 keys in a binary min-heap of ten
levels. Level L has 2^L nodes, numbered 0 to 2^L - 1 within the level, and the
children of node n are nodes 2n and 2n + 1 of the level below. Levels below
``HEAP_FLOP_LEVELS`` are kept in flops. The remaining levels are kept in
register-file macros, one word for each sibling pair, with the left child in
bits [31:0] and the right child in bits [63:32].

A key is ``{deadline offset[21:0], store index[9:0]}``. Key a comes before key
b when bit 21 of ``a.offset - b.offset`` (modulo 2^22) is set, which is the sign
of a 22-bit subtraction. Keys with equal offsets leave in either order.

Every operation enters at the root in an even cycle and moves down one level
per cycle. Because operations enter at most every second cycle, two operations
are always at least two levels apart.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``sch_heap``
     - root, arbitration, ``entries``, late flag, stage registers, one clock
       gate per level
   * - ``sch_heap_select``
     - compare and select at one node, shared by the root and every level
   * - ``sch_heap_flop_level``
     - keys of one flop level, written one node at a time, read as a pair
   * - ``sch_heap_macro_level``
     - macros of one macro level, write mask, forwarding register
   * - ``sch_heap_counts``
     - free-slot counts of one level, pair read, update and sibling flags

The macro levels are placed as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - ``HEAP_FLOP_LEVELS`` = 6
     - ``HEAP_FLOP_LEVELS`` = 5
   * - 5
     - flops
     - one ``sch_rf_64x64``, 16 words used
   * - 6
     - one ``sch_rf_64x64``, 32 words used
     - same
   * - 7
     - one ``sch_rf_64x64``
     - same
   * - 8
     - one ``sch_rf_128x64``
     - same
   * - 9
     - two ``sch_rf_128x64``, split by word-address bit 7
     - same

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - main clock and its synchronized reset, sampled on ``clk`` by every
       heap register
   * - ``scan_en``
     - in
     - test enable of the level clock gates
   * - ``even``
     - in
     - high in even cycles, the only cycles in which an operation enters
   * - ``now_offset[21:0]``
     - in
     - ``now[21:0]``, for the late flag
   * - ``insert_valid``, ``insert_key[31:0]``
     - in
     - a key waiting to be inserted
   * - ``insert_taken``
     - out
     - the key enters the root in this cycle (combinational)
   * - ``insert_hold``
     - in
     - no insert in this cycle (a re-entry that unlinks owns the slot's store write)
   * - ``pop_request``
     - in
     - dispatch can take a key in this cycle
   * - ``pop_taken``
     - out
     - the root key leaves in this cycle (combinational)
   * - ``pop_key[31:0]``
     - out
     - the root key, valid while ``entries`` is not zero (register)
   * - ``entries[9:0]``
     - out
     - keys that have passed the root, 0 to 1,023 (register)
   * - ``late``
     - out
     - the root key is more than 2^20 ticks past its offset (register)

Arbitration
-----------

An insert is ready when ``even`` and ``insert_valid`` are high, ``insert_hold`` is low
and ``entries`` is below 1,023. A pop is ready when ``even`` and ``pop_request`` are high and
``entries`` is not zero. When only one is ready, it is taken. When both are
ready, the kind not taken last time is taken, so inserts and pops alternate
under full load. Neither is taken in the first cycle after reset.

``entries`` counts up on an insert and down on a pop at the edge that ends the
root stage. After that edge the root holds the minimum of every key that has
passed it, so a key inserted in cycle t can be popped in cycle t + 2.

Insert
------

An insert carries its key down the tree. At each node on its path it keeps
the earlier of the carried key and the node key in the node and carries the
later one down. When it reaches an empty node it writes the carried key there
and ends.

The child is chosen from the free-slot counts. The insert goes left when the
left subtree has a free slot and right otherwise. The node it came through
always has a free slot below it, since its count was non-zero, so one of the
two children always has room. The chosen child's empty flag and count are
registered with the stage, so the next stage knows at once whether it ends
there. In a flop level the chosen child's key is registered as well, and the
next stage compares two registers.

Every node on the path has its count decremented by the insert as it passes.

Delete
------

A pop takes the root key, which leaves a hole at the root. At each level the
earlier of the hole's two children moves up into the hole, and the hole moves
down to that child. An empty child never moves up, and when both children are
empty the hole's node becomes empty and the delete ends. The last node of the
heap is never needed, which keeps the operation to one pass from the root.

Every node on the hole's path has its count incremented as the hole passes.

Free-slot counts
----------------

Each node at level L has a count of the free slots in its subtree, from 0 to
2^(10-L) - 1, in 10 - L bits. A subtree with no keys has all ones, so the
counts reset to all ones and a node is empty exactly when its count is all
ones. A node has room below it when its count is not zero. The root has no
count, since its free slots are 1,023 - ``entries``.

An empty node always has an empty subtree. An insert fills the first empty
node on its path, and a delete empties a node only when both children are
already empty.

Each operation updates only the count of the node it is at, by one, in the
cycle it is at that level. The stage above reads the count with its sibling's,
through one pair multiplexer per level addressed by its own node register, and
the chosen child's count travels in the stage register. The update is then an
increment or decrement of a register. No other operation writes that level in
between, because the operation ahead is two or more levels further down.

.. list-table::
   :header-rows: 1

   * - Level
     - Nodes
     - Bits per count
     - Flops
   * - 1
     - 2
     - 9
     - 18
   * - 2
     - 4
     - 8
     - 32
   * - 3
     - 8
     - 7
     - 56
   * - 4
     - 16
     - 6
     - 96
   * - 5
     - 32
     - 5
     - 160
   * - 6
     - 64
     - 4
     - 256
   * - 7
     - 128
     - 3
     - 384
   * - 8
     - 256
     - 2
     - 512
   * - 9
     - 512
     - 1
     - 512
   * - Total
     -
     -
     - 2,026

Stages
------

Stage L is the cycle in which an operation is at level L. An operation that
enters at the root in cycle t is at level L in cycle t + L. The stage register
of level L holds ``valid``, the operation kind, the node index (L bits), the
carried key, the node's empty flag and its free-slot count (10 - L bits). In a
flop level it also holds the node's key.

.. list-table::
   :header-rows: 1

   * - Stage L
     - Insert at node n
     - Delete with the hole at node h
   * - reads
     - key of n (stage register in flop levels), counts of the children of n
       at level L + 1
     - keys and counts of the children of h at level L + 1
   * - compares
     - carried key with the key of n
     - the two children
   * - writes
     - the earlier key into n (or the carried key when n is empty)
     - the earlier child into h (nothing when both are empty)
   * - count of n or h
     - minus one
     - plus one
   * - next stage
     - the child with room, carrying the later key
     - the child that moved up

A flop level L is read only by stage L - 1, through a pair multiplexer whose
address is the node register of that stage. An insert there keeps the half it
descends to, and a delete compares both halves.

Macro ports
-----------

A macro returns data in the cycle after the read, so a macro level is read
one cycle before the stage that uses it, at the edge where its address
becomes known.

.. list-table::
   :header-rows: 1

   * - Operation entering in cycle t
     - Read of macro level M issued in cycle
     - Address
     - Write of level M in cycle
   * - Insert
     - t + M - 1 (stage M - 1)
     - the insert's node at level M - 1
     - t + M
   * - Delete
     - t + M - 2 (stage M - 2)
     - the new hole at level M - 1
     - t + M

Because operations enter two or more cycles apart in even cycles, each macro
sees at most one read and one write in any cycle. The insert's read address
comes from its stage register. The delete's address is the hole's index with
the compare result of stage M - 2 as its low bit.

Forwarding case
~~~~~~~~~~~~~~~

A delete that enters two cycles after an earlier operation issues its read of
level M on the same edge as that operation's write of level M. When both
address the same word, the macro returns the old word. The macro level then
sets a forwarding flag for the written half and keeps the written key in a
32-bit register, and in the next cycle that key replaces the half of the read
data. This is the only case in which one word is read and written on one edge.
An insert's read of level M always comes one edge after the write of the
operation ahead of it, so it needs no forwarding.

Flop levels need no forwarding, because the operation ahead has written a
level in the cycle before it is read.

Clock gating
------------

Each level has one ``sch_clock_gate`` whose enable is the stage's ``valid``
(``insert_taken`` or ``pop_taken`` for the root), with ``scan_en`` as test
enable. The gated clock of level L drives the keys and counts of that level
and the data of the stage register of level L + 1. Every gate is also enabled
while ``rst_n`` is low, so that the counts and ``entries`` see their reset.
Stage ``valid`` bits, the forwarding registers and ``late`` run on ``clk``.
The macros run on ``clk`` with their own enables.

Late flag
---------

``late`` is set in a cycle when, in the cycle before, the heap was not empty
and bits [21:20] of ``now_offset - root offset`` (modulo 2^22) were ``01``,
which puts the difference in [2^20, 2^21). The sticky error flag is kept in the control registers.

Reset
-----

Every heap register has a synchronous reset or none. While ``rst_n`` is low,
each clock edge clears every stage ``valid``, ``entries``, the arbitration
state and ``late``, and sets every free-slot count to all ones. One edge with
``rst_n`` low is enough, from any state. The heap takes no operation in the
first cycle after reset.

The following have no reset, because they are written before they are read:

* node keys, the root key included, since a node is empty when its count says
  so and the root key is read only while ``entries`` is not zero
* stage payloads (kind, node, key, empty flag, count)
* forwarding flags and keys, which are loaded with every macro read
* macro contents

An operation in flight at the first edge of reset still writes its level on
that edge. This is harmless, since the counts are set to all ones on the same
edge.

Timing
------

Each stage completes its read, compare, select and write in one 1.25 ns cycle
at SS 0.63 V, 100 C. The paths are as follows:

* Flop level L, insert. Carried key and node key registers, 22-bit serial
  compare, 2 to 1 select, and a fanout to the 32 bits of every node of the
  level.
* Flop level L, delete. Node register of stage L - 1, a 2^(L-1) to 1 pair
  multiplexer of level L (four levels at level 5), child compare, select, and
  a fanout to the 2^(L-1) nodes of level L - 1. The compare result also
  selects the child's count and key for the stage register.
* Macro level M. Macro clock to output (0.22 ns, 0.242 ns with the 10% derate),
  the forwarding multiplexer, compare, select, and the write data pins (setup
  0.05 ns). The delete also sends the compare result to the read address of
  level M + 2.
* Counts. The carried count register, an increment or decrement of at most
  9 bits, and a decoded write. The sibling flags are AND and OR reductions of
  the two counts after the pair multiplexer (eight levels at level 9).
* Root. ``insert_key`` is compared with the root key, or the two level-1 keys
  with each other, and the result is written to the root. The arbitration
  adds one AND-OR level in front of the select and the clock gate enable.
* Late flag. Root key register, a 22-bit subtraction of which only the top two
  bits are used, and the ``late`` register.

The 22-bit compare maps to about ten gate levels. The longest chains are the
flop-level delete (pair multiplexer, compare, select, node fanout) and the
macro levels (macro output, compare, select, write data). We estimate both
at about 0.7 to 0.9 ns of cell delay at SS after buffering, before wires, so
the placed timing of these paths must be checked first.

Flop count
----------

.. list-table::
   :header-rows: 1

   * - Part
     - ``HEAP_FLOP_LEVELS`` = 6
     - ``HEAP_FLOP_LEVELS`` = 5
   * - node keys (root included)
     - 2,016
     - 992
   * - free-slot counts
     - 2,026
     - 2,026
   * - stage registers (stages 1 to 9)
     - 405
     - 405
   * - node-key registers of the flop levels
     - 160
     - 128
   * - forwarding registers and level-9 bank select
     - 137
     - 171
   * - ``entries``, arbitration, ``late``
     - 13
     - 13
   * - Total
     - 4,757
     - 3,735

Assertions
----------

The RTL checks the following in simulation:

* no insert into a full heap and no pop of an empty heap
* no operation enters the root in an odd cycle
* no two operations at adjacent levels in one cycle
* a macro word is read and written on one edge only by a delete two levels
  behind the writer (the forwarded case)
* an insert at an occupied node always finds a child with room
* no free-slot count wraps (an insert never meets zero, a delete never meets
  all ones)

The checks start once a reset has been seen, since simulation can start every
flop at a random value.

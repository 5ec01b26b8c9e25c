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
     - free-slot counts of one level, update and sibling flags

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
     - main clock and its synchronized reset (asserted asynchronously,
       released on ``clk``)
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

An insert is ready when ``even`` and ``insert_valid`` are high and ``entries``
is below 1,023. A pop is ready when ``even`` and ``pop_request`` are high and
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
two children always has room. The chosen child's empty flag is registered with
the stage, so the next stage knows at once whether it ends there.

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
cycle it is at that level. Counts of the level below are only read, so no
carry runs from one level to the next within a cycle.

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
carried key and the node's empty flag.

.. list-table::
   :header-rows: 1

   * - Stage L
     - Insert at node n
     - Delete with the hole at node h
   * - reads
     - key of n at level L, free-slot flags of the children of n at level L + 1
     - keys and empty flags of the children of h at level L + 1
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

A flop level is read in the cycle of use through a pair multiplexer. Its pair
address is registered one cycle ahead. It selects the pair that holds the
insert's node at level L, or the children of the delete's hole at level L - 1,
whichever of the two stages holds an operation.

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
and the data of the stage register of level L + 1. Stage ``valid`` bits, the
pair-address registers, the forwarding registers and ``late`` run on ``clk``.
The macros run on ``clk`` with their own enables.

Late flag
---------

``late`` is set in a cycle when, in the cycle before, the heap was not empty
and bits [21:20] of ``now_offset - root offset`` (modulo 2^22) were ``01``,
which puts the difference in [2^20, 2^21). The sticky error flag is kept in the control registers.

Reset
-----

``rst_n`` clears every stage ``valid``, ``entries``, the root key, the
arbitration state, ``late`` and the forwarding flags, and sets every free-slot
count to all ones. Node keys and macro contents keep their values, since a
node is empty when its count says so. The heap takes no operation in the
first cycle after reset. One cycle of reset is enough, because every state
that it clears is in flops with asynchronous reset or set.

Timing
------

Each stage completes its read, compare, select and write in one 1.25 ns cycle
at SS 0.63 V, 100 C. The paths are as follows:

* Flop level L, insert. Pair address register, then a 2^(L-1) to 1 pair
  multiplexer (four levels at level 5), half select, 22-bit serial compare,
  2 to 1 select, and a fanout to the 32 bits of every node of the level.
* Flop level L, delete. Pair address register, the same pair multiplexer,
  child compare, select, and a fanout to the 2^(L-1) nodes of the level above.
  The low bit of the next pair address is the compare result.
* Macro level M. Macro clock to output (0.22 ns, 0.242 ns with the 10% derate),
  the forwarding multiplexer, compare, select, and the write data pins (setup
  0.05 ns). The delete also sends the compare result to the read address of
  level M + 2.
* Counts. Node index register, a 2^L to 1 multiplexer of the count, an
  increment or decrement of at most 9 bits, and a decoded write. The sibling
  flags are AND and OR reductions of each count, selected by the pair index.
* Root. ``insert_key`` is compared with the root key, or the two level-1 keys
  with each other, and the result is written to the root. The arbitration
  adds one AND-OR level in front of the select and the clock gate enable.
* Late flag. Root key register, a 22-bit subtraction of which only the top two
  bits are used, and the ``late`` register.

The 22-bit compare maps to about ten gate levels. The longest chains are the
level 5 insert (pair multiplexer, compare, select, 32-node fanout) and the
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
     - 360
     - 360
   * - pair-address registers of the flop levels
     - 10
     - 6
   * - forwarding registers and level-9 bank select
     - 137
     - 171
   * - ``entries``, arbitration, ``late``
     - 13
     - 13
   * - Total
     - 4,562
     - 3,568

Assertions
----------

The RTL checks the following in simulation:

* no insert into a full heap and no pop of an empty heap
* no operation enters the root in an odd cycle
* no two operations at adjacent levels in one cycle
* a macro word is read and written on one edge only by a delete two levels
  behind the writer (the forwarded case)
* an insert at an occupied node always finds a child with room

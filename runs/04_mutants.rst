Run 04: mutants on the bench without the listed run
===================================================

RTL and bench of commit de63ec0. signoff's mutants check cannot draw while a run fails with no
mutant on, and ``test=parked_deadline`` fails by design (signoff/pending). To learn how strong
the bench is, we ran the check once in a scratch copy whose design.json left that run out, so
the other 11 runs judged every mutant. This is not the CI configuration, where the check stays
open.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 190 s
   note: survivor 3 (all): rtl/sch_completion.sv:45: '!pop' stuck at 1, in the logic of u_completion.ready_added
   note: survivor 12 (all): rtl/sch_heap_counts.sv:28: u_heap.g_level[9].u_counts.free_slots[204] inverted
   note: survivor 101 (control): rtl/sch_heap.sv:273: u_heap.g_level[6].g_macros.u_keys.g_rf_64.u_rf.read_enable stuck at 1
   note: survivor 104 (control): rtl/sch_dispatch_lists.sv:64: u_heap.g_level[1].u_counts.rst_n stuck at 1 in 'head[c] <= '0', in the logic of u_dispatch.u_lists.head

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - survived
     - equivalent (replaced)
     - bar
   * - all modules
     - 28 of 30
     - 2
     - 1
     - 26 of 30
   * - control logic
     - 18 of 20
     - 2
     - 2
     - 14 of 20

After the run, ``test=capacity`` got a second round that fills the heap with 1,023 distinct
deadlines in shuffled order and checks the exact dispatch order. The same draw then caught 29
of 30 and 18 of 20, with survivor 12 (a free-slot count bit at the deepest level) caught by
``test=capacity``. It had survived because equal keys hide a misordered subtree.

The other three stay listed:

* Survivor 3, the completion skid buffer's ``ready_added`` with ``!pop`` stuck at 1, has no
  test yet. A draft reached the mutant but its model of grant timing gave false errors on the
  unmutated design, so it was not kept.
* Survivor 101, a level-6 register file read enabled in idle cycles, changes no output by
  reasoning: the read data are used only in the cycle after a real read, the mutant's extra
  reads go to the address the real read would use, and stage registers loaded while a stage is
  not valid are never used. This was not proved by a tool.
* Survivor 104, the parked lists' head pointers not cleared by reset, changes no output by
  reasoning: a head is read only while its list is not empty, reset clears the empty flags, and
  the park that makes a list non-empty writes its head. This was not proved by a tool either.

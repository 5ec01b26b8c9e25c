Program-suspend prediction
==========================

The change is made after closure and leaves the frozen files as they are. It adds a program
flag per die to the dispatch predictor, in 128 flops beside the copy B macros. The dispatch of
a program that starts at once sets the flag, and the completion of a program clears it. A read
dispatched while its die's flag is set is predicted as a suspend of the program, the read and
a resume. Latency class 2 holds the suspend and class 3 the resume. Both share the table word
of the read classes 0 and 1, so the read's dispatch needs no second table read.

The U stage adds only the flag mux, the sum of the suspend and resume entries and one term in
the select of the final prediction mux. The sum is added to busy-until in W and to the
prediction in P4 of the dispatch pipeline. The flag reads in the new ``DIE_FLAG`` register
through the die window. No register writes a flag. The outline, the pins and the macro
placement are unchanged, and no pipeline stage is added.

The specification is in the predictor's section of the specification (Program flags), in the
dispatch and control sections (Dispatch, Registers) and in the interface note (Formats,
Predictions and Registers).
The Python model and its tests implement it. The RTL and the testbench changes were written
from those pages, by different authors.

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - patch
     - files
   * - ``doc.patch``
     - ``doc/spec.rst``, ``doc/spec_predictor.rst``, ``doc/spec_datapath.rst``,
       ``doc/spec_control.rst``, ``doc/interface.rst``
   * - ``model.patch``
     - ``model/eudora_sch_model.py``, ``tests/test_suspend_model.py`` and six model mutants in
       ``tests/cases``
   * - ``rtl.patch``
     - ``rtl/sch_predictor.sv``, ``rtl/sch_predictor_update.sv``, ``rtl/sch_dispatch.sv``,
       ``rtl/eudora_sch.sv``, ``rtl/sch_control.sv``, ``rtl/sch_regs.sv``, ``rtl/sch_ahb.sv``
   * - ``bench.patch``
     - ``tb/tests_suspend.svh`` (eight suspend tests), the scoreboard and state, the registers
       test, the bench top (the suspend tests in its test list, their knobs in the state
       cleared between tests), design.json (the suspend tests follow four runs through
       ``+then=``, so it keeps twelve runs), and three RTL bad inputs in ``tests/cases``

The patches apply in that order.

Each patch is a unified diff against the repository files, with paths from the repository
root, so it applies with ``patch -p1`` in a copy of the tree. The model tests of the change are
in a file of their own, so ``tests/test_model.py`` is left as it is. From the repository root:

.. code-block:: sh

   rsync -a --exclude build --exclude .git ./ build/eco/tree/
   for patch in doc model rtl bench; do patch -d build/eco/tree -p1 < eco/$patch.patch; done
   cd build/eco/tree && python3 -m pytest -q tests

Model changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - name
     - meaning
   * - ``READ_CLASSES``, ``PROGRAM_CLASSES``
     - classes 0 and 1, classes 4 and 5
   * - ``SUSPEND_CLASS``, ``RESUME_CLASS``
     - table entries 2 and 3
   * - ``Scheduler.programming[die]``
     - the program flag, cleared by ``reset()``
   * - ``Scheduler.suspends(command)``
     - true for a read whose die's flag is set
   * - ``Scheduler.suspension(command)``
     - the addend ``D`` of a suspended read
   * - ``Scheduler.die_window(die)``
     - ``(vt, bu, flag)``, as ``DIE_VT``, ``DIE_BUSY`` and ``DIE_FLAG`` read them
   * - ``Dispatch.suspended``
     - true when the dispatch was predicted as a suspended read

Mutants
-------

Each mutant must make the model's tests fail when applied on top of ``model.patch``. Use a
fresh copy for each.

.. code-block:: sh

   patch -d build/eco/tree -p1 < build/eco/tree/tests/cases/suspend_without_resume/eudora_sch_model.diff
   cd build/eco/tree && python3 -m pytest -q tests

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - fault
   * - ``suspend_without_resume``
     - a suspended read leaves out the resume
   * - ``flag_cleared_by_any_completion``
     - a completion of any class clears the flag
   * - ``flag_set_by_queued_program``
     - a program sets the flag even when it is queued behind other work
   * - ``die_window_without_flag``
     - the die window reads the flag as 0
   * - ``serial_max_second_at_tie``
     - ``max`` takes its second operand at an exact 2^31 tie
   * - ``suspend_sum_16_bits``
     - the addend of a suspended read is cut to 16 bits

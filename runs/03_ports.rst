Run 03: registered credit returns, flop-driven ready paths
==========================================================

RTL of commit de63ec0, flow as committed in ca0f187, built in a separate folder.

.. image:: 03_ports.png

The unit map shows the heap (orange) at the east end and over the bands of the two eastern
store pairs, the intake (purple) north and the dispatch (green) south of the store, the
predictor and completion (pink) and the control side (yellow) at the west end. Macros are dark
grey.

Run 02 failed only on paths from input ports. ``credit_return`` arrives 560 ps into the cycle
and went through 28 cells of re-entry selection. ``disp_ready`` reached ``cmd_ready`` through
the output queue, the pop request and the heap's insert arbitration.

Changes. ``credit_return`` is registered at the port and counted a cycle later, as the
interface now states. The re-entry choice is made in odd cycles and credits are taken only in
even cycles, so the choice leaves the same cycle's take out of its credit test (an assertion
checks that no take falls in an odd cycle). ``disp_ready`` and ``miss_ready`` reach only the
queue heads, and store frees and queue places are released from a flop a cycle after the
handshake. ``cmd_ready`` and ``cpl_ready`` are computed for both outcomes from flops, and the
handshake selects one in the last mux.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - SS setup WNS (ps)
     - -254.8
     - +25.4
   * - SS setup TNS (ps)
     - -3,828
     - 0
   * - WNS with 20 ps skew allowance (ps)
     - -274.8
     - +5.4
   * - FF hold WNS before the tree (ps)
     - -21.6
     - -20.3
   * - placed cells, taps aside
     - 51,915
     - 50,833
   * - SLVT share
     - 1.4%
     - 0.0%
   * - utilization
     - 55.7%
     - 55.4%

.. code-block:: text

   Startpoint: u_cmd_store/g_bank[2].u_low.u_macro
   Endpoint: u_predictor/u_update.forward_written_reg
                                 25.4   slack (MET)

The worst paths now run from the store SRAM's read data through the P2 decision, and from the
die-state copy A into the predictor's write word (+30 ps). The three hold misses before the
tree run from flops into register-file and SRAM inputs, which the closing notes expect at
every corner for these macros, and are left to repair after the tree.

The same run also found a fault that simulation of the RTL alone had not shown. The table
window merged its 16-bit entry into the 64-bit word through a part-select with a variable
base on the left-hand side. Yosys wrote that back as a select with a negative base, which
simulates as zero, so in the netlist every ``LAT_DATA`` write to entries 1 to 3 of a word
stored 0. The merge is now one explicit 2:1 mux per entry, and the Yosys-read design passes
the bench.

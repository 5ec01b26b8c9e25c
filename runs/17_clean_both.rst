Run 17: one clean call of ``make signoff`` builds both designs to GDS
======================================================================

``make signoff THREADS=12 FLOW_THREADS=12`` in a fresh clone of commit ecd74b4, with an empty
build folder and no other run beside it (the local ``.ci/run`` of 728a6f8 ran at nice 19 in
the first 17 minutes). No stage was run by hand. The call built the frozen design from RTL
to GDS and ended ``SIGNOFF PASS eudora_sch: 28 passed``, then built the late change from that
frozen final database to GDS, ECO repair round and its route sessions included, and ended
``SIGNOFF FAIL eudora_sch_eco (not signed off): 28 passed; failed: slack``, by 3.0 ps of setup
at one endpoint and 0.087 ps of hold at one endpoint. The call took 4 hours 0 minutes
(11:10:07 to 15:10:02 UTC) and exited 2 (the ECO's slack, and the own clock checks of both
designs on insertion, listed).

.. image:: 17_clean_both.png

The picture is the ECO's final layout.

Frozen design
-------------

The frozen half repeated run 15 to the last digit reported: the same routed, extracted
timing at the ECO stage (setup +12.4 ps, hold +7.3 ps, 0 swaps), a layout picture identical
byte for byte, and sign-off figures equal to run 15's rows in runs/signoff.csv, which
``--record`` therefore left unchanged. So at 12 threads the repair stage gave run 15's
variant again (run 11's clean call had given the other one, +7.9 ps).

.. code-block:: text

   SIGNOFF PASS eudora_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record                               (sign-off ended 13:09, 1 h 59 min in)
   setup +12.3 ps at SS, hold +7.3 ps at FF, wire 488,605 um, power 94.9 mW, drop 1.70%
   LVT 61773 (98.2%)  SLVT 1111 (1.8%)  placed cells 62884, utilization 61.1%
   check_reset_x: no control output is X or Z after reset
   clk ss earliest 344.4 latest 450.9 port spread 16.7 ps; ff 228.3, 305.9, 9.2 ps
   FAIL insertion delay of clk at ff is 305.9 ps / at ss is 450.9 ps, over 300 ps (listed)
   scan_flush: 16 of 16 chains pass

Late change
-----------

.. code-block:: text

   patch stage    2,804 cells added, 1,078 removed, 38 resized; 15,109 nets routed, 0 violations
   repair round   16 hold cells of the patch taken out of setup paths; 3 clock leaves split;
                  after repair, as the resizer estimates: setup +27.8 ps, hold +7.3 ps
   route session 1 (14:01)  DRT-1231 at u_dispatch/credit_count[45]_reg/SE; net11945 listed
   route session 2 (14:08)  3,071 nets and net11945; violations 10574, 1339, 900, 117, 10,
                  10, 2, 2, 1, 1, 1, 1, 1, 0; 31.5 minutes, peak 27.4 GB; 546,994 um
   Vt swap        extracted before: setup -52.8 ps, hold -6.2 ps; 17 slew swaps, 213 setup
                  swaps (round 2: 1 path under 10 ps, no LVT gate left on it), 14 refused for
                  hold; after: setup -3.0 ps, hold -6.2 ps
   ECO report     3,015 cells added, 1,114 removed, 234 resized, 0 moved; 13,452 nets
                  rerouted, 96 frozen nets changed outside the list; 0 markers

Sign-off of ``eudora_sch_eco``:

.. code-block:: text

   FAIL  slack        42 of 45 items passed
     fail setup/func/SS: -0.00296 ns, u_predictor/u_update.write_word[32]_reg/QN to
          u_predictor/u_state_b.u_macro/wdata_in[31]; 1 of 21594 endpoints miss
     fail hold/func/FF: -8.7e-05 ns, scan_in[0] to
          u_dispatch/u_output_queue.data[0][401]_reg/SI; 1 of 21591 endpoints miss
     fail hold/shift/FF: the same path
   SIGNOFF FAIL eudora_sch_eco (not signed off): 28 passed; failed: slack; not applicable:
     antenna, rebuilt, levels, faults, record

Every other check passed: equiv, rtl, frozen, gatesim (24), bench (16), coverage (99.8% and
99.4%), mutants (100% and 90% of control), electrical, clocks (clock-pin slew 53.0 ps at TT,
port skew 49.2 ps at SS), drc (70 of 350 windows), lvs, routing (0 violations), power
(95.5 mW) and ir (1.70%), the last two estimates on the typical-only macro models. The own
checks on the ECO: no control output X or Z after reset on the patched RTL; 64,785 placed
cells, 62.0% utilization, SLVT 2.4%; clock insertion 569.0 ps at SS and 365.4 ps at FF
(fails, listed; the padded write clocks); scan flush 16 of 16 chains on the ECO netlist.

These ECO figures equal run 16 call 3's (make of ecd74b4 on run 15's frozen build): the same
cells, the same slack, wire within 1 um. ``--record`` wrote the ECO rows of runs/signoff.csv.

With the misses listed in signoff/pending (commit b7c3870), ``signoff run
signoff/eudora_sch_eco.toml -j 6 --out <own folder>`` on the call's build took 28 minutes and
ended ``SIGNOFF OPEN eudora_sch_eco (not signed off): 29 passed; open: slack; not applicable:
antenna, rebuilt, levels, faults`` (record passes against the committed rows).

Cause of both misses
--------------------

Two probes in the call's build, with ``report_checks`` at one corner on each final database
and its SPEF, compared the frozen layout and the ECO:

.. code-block:: text

   clock arrival at SS               frozen      ECO
   write_word[32]_reg/CLK            427.5 ps    449.3 ps   (launch of the setup miss)
   u_output_queue.data[0][401]_reg   428.9 ps    477.8 ps   (capture of the hold miss)

   hold path at FF, scan_in[0] to data[0][401]_reg/SI
     clkbuf_leaf_44_clock_spine_3_0_clock   25.5 ps (frozen)   64.2 ps (ECO)
     slack (one corner loaded)              +29.9 ps           -6.0 ps

Both misses come from the ECO's clock loads on the frozen tree, which make frozen
registers' clocks later. A third probe read, at SS, the delay of every leaf buffer in the
frozen layout, the routed patch and the ECO, and the wire of the nets that feed the leaves
that the repair round split:

.. code-block:: text

   leaf buffers of spine 3_0, level 2 net 2_1    frozen      routed patch   ECO
   leaves 39 to 47 (2 or 3 new flops each)        33.5-34.3   35.9-38.2      40.6-47.7 ps
   feeding net clknet_2_1__leaf, wire             72.8 um     72.8 um        130.5 um
   feeding net clknet_2_0__leaf (spine 3_0), wire 69.7 um     69.7 um        151.5 um
   clkbuf_eco_leaf_1, new in the repair round     -           -              at (62.4, 38.7) um;
                                                                             feed driver at (27.4, 29.8)

- The repair round split three leaves (42 and 48 of spine 3_0, 1 of spine 3_1) and put each
  new leaf buffer at the centre of the new flops that it took, up to 35 um from the driver of
  the net that feeds it. The feeding nets' wire nearly doubled, and every other leaf under
  them came later: leaves 39 to 47 took 4 to 11 ps more at SS than on the routed patch. Leaf
  44 is the leaf of ``u_output_queue.data[0][401]_reg``, a port register whose scan input
  comes from ``scan_in[0]``: its stage went from 25.5 to 64.2 ps at FF, input wire included,
  and hold went from +29.9 ps to -6.0 ps on that path (one corner loaded; sign-off reads
  -0.087 ps).
- Ten new flops (``write_suspend_resume`` and ``write_suspended``) stand directly on
  ``clknet_1_1__leaf_u_predictor/pipe_clock``, the level-1 net that feeds the predictor's leaf
  buffers, among them the leaf of ``write_word[32]_reg``, whose clock came 21.8 ps later.
  Without that, the setup path would have had about 18.8 ps to spare.

The measure that follows: a new leaf buffer stands next to the leaf buffer that it relieves,
where the feeding net already runs, and a net that feeds clock buffers gives all its new
flops to new buffers of their own. Run 18 tried it (3e351e5): both slack misses cleared, and
a new slew miss on a new flop's net took their place (runs/18_eco_leaves_beside.rst).

Views
-----

``make views THREADS=8`` in the call's checkout after the call wrote, for the frozen design
and for the ECO, the GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF (each corner in a
session of its own) and the SDC of both modes, in 380 s, exit 0. They are build outputs and
are not committed.

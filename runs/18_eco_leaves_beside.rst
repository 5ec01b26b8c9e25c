Run 18: new leaf buffers beside the leaves they relieve
=======================================================

``make eco-signoff THREADS=12 FLOW_THREADS=12`` at commit 3e351e5 (its working tree, before the
commit, was the same), on a copy of run 17's build: the frozen layout of run 17's clean call,
and the ECO stages up to the routed patch, which make reused (the patched tree's synthesis
ran again, with the same netlist and cones). It measures the measure that run 17's probes
gave (runs/17_clean_both.rst, section Cause of both misses). It is not a clean call.

.. image:: 18_eco_leaves_beside.png

Change
------

In the repair round's clock-leaf step (``eco/flow/repair_route.tcl``), each new leaf buffer
now stands next to the leaf buffer that it relieves, where the feeding net already runs,
rather than at the centre of its flops; and a clock net that feeds clock buffers as well as
new flops gives all its new flops to new buffers, whatever its slew.

.. code-block:: text

   Clock leaf clknet_leaf_48_clock_spine_3_0_clock: 56.5 ps extracted; 12 new flops to clknet_eco_leaf_0
   Clock leaf clknet_leaf_42_clock_spine_3_0_clock: 78.3 ps extracted; 10 new flops to clknet_eco_leaf_1
   Clock leaf clknet_leaf_1_clock_spine_3_1_clock: 54.1 ps extracted; 13 new flops to clknet_eco_leaf_2
   Clock leaf clknet_1_1__leaf_u_predictor/pipe_clock: 45.1 ps extracted; 9 new flops to clknet_eco_leaf_3,
     fed from clknet_0_u_predictor/pipe_clock
   Hold cells of the patch taken out of setup paths: 13 (run 17: 16)
   After repair, as the resizer estimates: setup 30.1 ps, hold 7.3 ps (run 17: 27.8, 7.3)
   route session 1: DRT-1231 at u_dispatch/credit_count[45]_reg/SE (3,019 nets); session 2
     with net11945: violations 10343, 1214, 823, 119, 8, 6, 6, 1, 1, 0;
     28.8 minutes, peak 27.5 GB; 547,934 um
   Vt swap        extracted before: setup -57.5 ps, hold -1.0 ps; 22 slew swaps, 2 refused
                  for hold (program_flag[29] QN net at 352.7 ps among them); 303 setup swaps;
                  after: setup +0.7 ps, hold -1.0 ps
   ECO report     3,019 cells added, 1,114 removed, 289 resized, 0 moved; 13,455 nets
                  rerouted; 0 markers

Sign-off of ``eudora_sch_eco`` (``--record`` in the copy's checkout; those rows are not committed):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 11 pins over; worst u_predictor/eco__08733_/B2 0.3626 ns (at most
          0.32), u_predictor/eco__12890_/B 0.3626 ns
   FAIL  slack        45 of 46 items passed
     fail pending/*: nothing fails under the pending row eudora_sch_eco:slack: remove the row
   SIGNOFF FAIL eudora_sch_eco (not signed off): 27 passed; failed: slack, electrical;
     not applicable: antenna, rebuilt, levels, faults, record
   setup +0.66 ps at SS, hold +6.3 ps at FF; 64,789 placed cells, 61.97%; wire 547,934 um;
   power 95.5 mW, drop 1.70% (estimates); clock-pin slew 53.0 ps at TT, port skew 38.6 ps

Own checks on the ECO: no control output X or Z after reset; 62.0% utilization, SLVT 2.6%;
clock insertion 569.2 ps at SS and 365.6 ps at FF (fails, listed); scan flush 16 of 16
chains. The make ended at 16:46:39 UTC with exit 2.

Both slack misses of run 17 are gone: the setup path from ``write_word[32]`` passes and the
hold path from ``scan_in[0]`` into ``u_output_queue.data[0][401]_reg`` reads -1.0 ps in the
Vt swap's session with both corners loaded (-6.2 ps in run 17), its capture clock 7.6 ps
earlier. The only slack item that fails is the pending row itself, which the tool asks to
remove since nothing fails under it. A new miss takes their place: 362.6 ps of slew at SS at
11 pins on the ``QN`` net of the new flop ``program_flag[29]``, whose SLVT swap the Vt step
refused because the flop's pins have under 20 ps of hold slack. The repair round had judged
that net on its wire estimate.

Decision
--------

The measure is taken back out of the ECO flow for now (b6a07f5), so that the
repository's head builds what run 17's clean call measured, and the slack row stays listed.
It goes back in with a measure for a new flop's output net over the slew limit whose driver
cannot change flavour (a buffer at the flop's output, as the round does for frozen drivers),
and then a clean call. Neither was written in this run for time.

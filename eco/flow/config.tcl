# SPREADING (eco/flow/patch.py)
# The global placer's target density for the new cells, with the frozen cells
# locked; the placer applies it to the room that the frozen cells leave.
set eco_place_density 0.3

# CLOCK LEAVES
# A leaf of the tree takes new flops up to this many sinks over the
# builder's cluster size. The slew check after placement decides the rest.
set eco_leaf_extra_sinks 3

# REPAIR
# Margins for the new cells on placement estimates, at SS (setup) and FF
# (hold). Their nets are routed after the repair, so the margins cover the
# gap to extraction.
set eco_setup_repair_margin 20         ;# ps
set eco_hold_repair_margin 10          ;# ps
set eco_slew_repair_margin 15          ;# % under the limit
# The hold repair leaves alone every net on a path within this much of
# missing setup at SS, and keeps the setup margin above on the rest. Run 12
# put a 129 ps hold buffer into the suspend addition's carry at this round,
# which later rounds could shrink but not remove (sign-off setup -10.1 ps).
set eco_hold_setup_guard 60            ;# ps

# ROUTE
# Several thousand nets are rerouted, and with every other wire held as a
# special net the router left 1,176 markers against them and lost 128 nets
# on run 07. The frozen wires stay ordinary nets, which the router may mend.
set eco_hold_other_nets 0

# INCREMENTAL GLOBAL ROUTE
# The frozen route's guides fill the held-back capacity of the flow's
# adjustments around the patch. With them, run 10 routed a 30 um net of the
# predictor corner over 344 um of wire, through guides that spanned 85 um by
# the whole core height. The detailed router sees the real tracks and may rip
# up frozen wires in its way, so the ECO's global route holds back less.
set eco_layer_adjustments {M2 0.2 M3 0.1 M4 0 M5 0 M6 0 M7 0}

# REPAIR AFTER THE ROUTE
# On extracted parasitics, at SS (setup) and FF (hold). repair_design judges
# slew on its own wire estimate, which run 11's hand run found short of the
# routed wires: with a margin of 2% sign-off read up to 355.3 ps at 16 pins
# against the limit of 320 (the program flags' outputs and new gates of the
# predictor), so the margin covers that gap.
set eco_route_slew_margin 15           ;# % under the limit
# The resizer times the nets it touched on its own estimate: run 12 read
# setup +5.1 ps and hold +5.1 ps after this round, and the extracted result
# was -44.1 ps and -4.4 ps (a scan shift path between two new flops). The
# margins cover that gap.
set eco_route_setup_margin 30          ;# ps
set eco_route_hold_margin 15           ;# ps
# The same guard for this round's hold repair, on extracted wires
set eco_route_hold_setup_guard 40      ;# ps
# Scan shift paths between new flops get a hold cell at the scan input
# ahead of the resizer while their hold slack at FF lies under this target.
# Run 12's last hold miss (-3.7 ps, program_flag[109] QN to program_flag[121]
# SI) read at least +0.3 ps before this round: the round's own changes made
# the launch 45 ps faster (its clock leaf was rerouted 15 ps shorter, and a
# setup buffer took the flop's functional loads off QN), which the resizer's
# estimate did not see. A shift path has the whole cycle of setup slack, so
# the cell costs nothing.
set eco_si_hold_target 35              ;# ps

# PATCH ROUTE
# The patch's route ends with this iteration (-droute_end_iter; the initial
# route is iteration 0), and may leave up to this many markers, which the
# repair round's route takes (eco/flow/route.tcl). Run 19's patch route had 42
# markers after iteration 6, and iterations 7 to 10 took 16 minutes at about
# 1.3 of 12 threads; run 20 call 2 stopped there with the same 42.
set eco_patch_route_end_iteration 6
set eco_patch_route_markers 300

# ROUTE ATTEMPTS
# Routes of the ECO that may stop on a pin without access point (DRT-1231)
# before the stage fails (eco/flow/route.tcl)
set eco_route_attempts 3

# LAST SETUP MISSES (eco/flow/vt_swap.tcl)
# LVT gates on paths under the margin at SS take their SLVT twin, round by
# round, where their pins keep the guard of hold slack.
set eco_vt_setup_margin 10             ;# ps
set eco_vt_hold_guard 20               ;# ps
set eco_vt_paths 1000                  ;# paths a round, one an endpoint
set eco_vt_rounds 8

# WRITE CLOCK PADS (eco/flow/patch.py)
# Pad buffers on the write clock of each die-state copy, against run 11's
# setup misses at SS into its write pins (u_state_a 53.8 ps, u_state_b 79.1
# ps) at about 23 ps a pad, with some 35 ps to spare.
set eco_write_clock_pads {u_predictor/u_state_a.u_macro 4 u_predictor/u_state_b.u_macro 5}

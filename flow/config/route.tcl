# LAYERS
# Signals stay on M2 to M7, M1 holding the cell pins and rails, and the
# supplies keep M8 and M9. Clocks take M4 and up, as their wire estimate
# assumes M5.
set signal_route_layers M2-M7
set clock_route_layers M4-M7
set route_bottom_layer M2
set route_top_layer M7

# GLOBAL ROUTE
# Capacity held back per layer. With the kit's 0.25 on every layer, M2 took
# 119,000 um of the 421,000 and most of the detailed router's 18,000 first
# markers (end-of-line keep-out), while M7 took 2,000 (run 06). M2 also holds
# the rails.
set layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
set congestion_iterations 100

# DETAILED ROUTE
set route_end_iteration 64

# FILL
# Each Vt flavour needs its own fill, since the placer keeps implants apart.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# PARASITICS
set rcx_rules $platform_dir/rcx_patterns.rules

# REPAIR AFTER GLOBAL ROUTE
# Routed and extracted, run 06 lost 13 ps of hold and none of setup against
# the global-route estimate. Hold repair at global route is slow (a margin of
# 25 ps gave 7,896 endpoints, and no pass ended in 30 minutes), so most of the
# margin is taken at the repair stage, on placement estimates.
set repair_after_global_route 1
set route_setup_margin 10              ;# ps
set route_hold_margin 15               ;# ps

# ECO AFTER DETAILED ROUTE
# Margins on the extracted database at SS (setup) and FF (hold) for the Vt
# swaps, which change no wire and go first.
set eco_setup_margin 0                 ;# ps
set eco_hold_margin 2                  ;# ps

# ECO WITH CELLS
# After the swaps, the resizer mends what is left with buffers and sizing on
# the same SPEF. Only the nets it touches are routed again, with every other
# net held out of the router's reach. In run 06 a plain incremental route sent
# the router over every net (674,951 markers at 30%).
set eco_repair_setup_margin 0          ;# ps
set eco_repair_hold_margin 2           ;# ps
set eco_hold_buffer_percent 2          ;# % of the instances

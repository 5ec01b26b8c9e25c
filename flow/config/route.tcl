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
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# PARASITICS
set rcx_rules $platform_dir/rcx_patterns.rules

# REPAIR AFTER GLOBAL ROUTE
set repair_after_global_route 1
set route_setup_margin 10              ;# ps

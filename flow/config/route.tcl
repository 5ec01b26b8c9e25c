# LAYERS
# Signals stay on M2 to M7, M1 holding the cell pins and rails, and the
# supplies keep M8 and M9. Clocks take M4 and up, as their wire estimate
# assumes M5.
set signal_route_layers M2-M7
set clock_route_layers M4-M7
set route_bottom_layer M2
set route_top_layer M7

# GLOBAL ROUTE
set layer_adjustment 0.25              ;# the kit's own, on every signal layer
set congestion_iterations 100

# DETAILED ROUTE
set route_end_iteration 64

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# PARASITICS
set rcx_rules $platform_dir/rcx_patterns.rules

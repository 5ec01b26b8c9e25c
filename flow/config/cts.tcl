# CLOCK WIRES
# The kit's clock wire model is 51 ohm/um. The tree is routed on M4 to M7,
# mostly M5 at 19 ohm/um, so estimates use M5.
set clock_layer M5
set clock_route_layers M4-M7

# TREE
set macro_clock_pins {clk wclk rclk}
set macro_clock_buffer BUFx4_ASAP7_75t_SL
# SLVT buffers, for less insertion delay than LVT gives
set root_buffer BUFx12_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cluster_size 20
set cluster_diameter 50                ;# um

# REPAIR AFTER THE TREE
# Setup at SS, hold at FF. The hold margin covers the gap between the flow's
# estimate and extracted parasitics. Both are off for now: setup repair gained
# 12 ps on paths that the RTL sets, and hold repair had not finished its first
# pass over 2,665 endpoints after 20 minutes.
set repair_after_tree {}
set setup_margin 0                     ;# ps
set hold_margin 10                     ;# ps
set hold_buffer_percent 30

# MEASURES
set insertion_limit 300                ;# ps
set port_spread_limit 30               ;# ps from the mean, registers on port paths

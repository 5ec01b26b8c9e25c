# CLOCK WIRES
# The kit's clock wire model is 51 ohm/um. The tree is routed on M4 to M7,
# mostly M5 at 19 ohm/um, so estimates use M5.
set clock_layer M5
set clock_route_layers M4-M7

# TRUNK AND SPINE
# Three spine levels with a fanout of 2 give eight taps, each 43 um of the
# strip wide. Gates and macros start one level above the taps.
set clock_port_buffer BUFx12_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_spine_buffer BUFx16f_ASAP7_75t_SL
set clock_tap_buffer BUFx12_ASAP7_75t_SL
set clock_macro_buffer BUFx8_ASAP7_75t_SL
set clock_trunk_step 70                ;# um
set clock_spine_fanouts {2 2 2}
set clock_gate_lift 1
set clock_macro_clearance 1.5          ;# um

# TREE BELOW THE TAPS AND GATES
# SLVT buffers, for less insertion delay than LVT gives
set root_buffer BUFx12_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cluster_size 20
set cluster_diameter 25                ;# um
set tree_options {}

# BRANCH BALANCE
set clock_macro_reach 30               ;# um
set clock_pad_buffer BUFx4_ASAP7_75t_SL
set clock_pad_delay 23                 ;# ps at SS, one pad buffer
set clock_pad_rounds 8

# CLOCK PIN SLEW
set clock_slew_limit 60                ;# ps at SS, against 60 at TT
set clock_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# REPAIR AFTER THE TREE
# Setup at SS, hold at FF. The setup margin covers the loss from placement
# estimates to global route (about 50 ps in run 05). The hold margin covers
# the gap between the estimate and extracted parasitics. The kit's HB delay
# cells are barred by the platform (*xp*), and hold repair takes them here:
# with buffers alone it had not finished a pass over 2,665 endpoints in 20
# minutes.
set setup_margin 40                    ;# ps
set hold_margin 15                     ;# ps (25 inserted 5,229 hold buffers)
set hold_buffer_percent 40
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# MEASURES
set insertion_limit 300                ;# ps
set port_spread_limit 30               ;# ps from the mean, registers on port paths

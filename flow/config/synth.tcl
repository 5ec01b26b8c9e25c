# MAPPING
# ABC maps to LVT alone. SLVT is left to the resizer, which swaps by slack
# and so keeps the SLVT share low.
set synth_flavours {L}
set synth_period 1250                  ;# ps, clk
set synth_dont_use [concat $dont_use_cells SDF*]
set adder_map ""                       ;# no FAx1/HAxp5 map, ABC builds the adders
set extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

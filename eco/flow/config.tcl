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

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

# ROUTE
# Several thousand nets are rerouted, and with every other wire held as a
# special net the router left 1,176 markers against them and lost 128 nets
# on run 07. The frozen wires stay ordinary nets, which the router may mend.
set eco_hold_other_nets 0

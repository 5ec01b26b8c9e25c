# SHIFT ORDER ON THE BUILT TREE
# A hop from one leaf to another loses hold by the later leaf's extra
# latency and by the derate on the branches the two leaves do not share.
# The order is priced in um of scan wire, plus this much for each ps of hold
# that repair would have to add on a hop.
set reorder_wire_per_ps 10             ;# um
set reorder_hold_need 0                ;# ps still missing on a hop inside a leaf
set reorder_derates {0.95 1.05}        ;# early and late, as in the functional SDC
set reorder_passes 30

# SCAN FLOPS
# Each plain flop takes the scan flop of its drive and flavour. SI is tied
# to the flop's own QN until the chains are stitched after placement.
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Flops with an asynchronous set or reset have no scan twin. They keep their
# cell and get an AO22 in front of D, selected by scan_en.
set scan_mux_flops {DFFASRHQNx1}
set scan_mux_cell AO22x1
set scan_inverter_cell INVx2
set scan_enable_port scan_en

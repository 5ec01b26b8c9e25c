# TAPS
# The kit allows 30 um from any cell to a tap along each of its wells.
# Taps every 20 um, staggered by row, and an end cap on every row piece,
# so the short rows beside the macros are covered too.
set tap_distance 20

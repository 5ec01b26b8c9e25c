# BUMPS
# No document fixes the chip's bump positions over the strip, so the array is
# taken as two rows across the die, each rail's bumps 50 um apart along a row
# and the rows staggered, so that VDD and VSS alternate every 25 um.
set bump_pitch 50.0                    ;# um, one rail
set bump_pad 16.0                      ;# um, square
set bump_rows {0.25 0.75}              ;# shares of the die height
set source_layer M9
set source_step 4.0                    ;# um between points along a strap under a pad
set source_size 1.0                    ;# um, each point's square for the solver

# LOADS
# Each macro draws its locked power on top of its Liberty power at the
# timer's default activity. The cells take the timer's default activity at
# the typical corner's supply.
set macro_power {fakeram_256x64 1.5e-3 fakeregfile_128x64 1.2e-3 fakeregfile_64x64 0.8e-3}
set supply_voltage 0.7
set drop_limit_pct 2.0

# The kit gives M8 and M9 no resistance. These are the extraction rules' values.
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

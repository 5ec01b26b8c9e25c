# RAILS
set rail_width 0.018                   ;# M1 and M2 follow the cell rails

# M9 STRAPS
# North-south, VSS halfway between two VDD straps, pitch per net. The LEF
# asks 0.5 um beside straps 0.5 to 1 um wide and 1 um beside wider ones, so
# 0.7 um is the widest strap at 1.2 um from the other net.
set m9_width 0.7
set m9_pitch 2.4
set m9_offset 1.0

# M8 STRAPS
# One over each rail and each macro supply pin, of the same net. 0.22 um
# leaves 0.05 um between neighbouring rails' straps.
set m8_width 0.22
set m8_macro_width {fakeram_256x64 0.3 fakeregfile_128x64 0.3 fakeregfile_64x64 0.7}
set m8_macro_clearance 0.2             ;# rail straps stop short of a macro
set macro_pin_layer M4

# VIAS
# pdngen's default via arrays above M6 break the deck's cut spacing. The
# kit's V5 rule takes one cut a via, so a stack has a single V5 whatever
# the column count. Two columns on the rails keep M3 to M7 open beside the
# straps. Over the macros, where M2 to M4 carry no signals, four: six would
# leave landing pads wider than the 0.5 um that the floorplan check allows.
set cut_pitch 0.114
set stack_columns 2
set macro_stack_columns 4

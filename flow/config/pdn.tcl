# RAILS
set rail_width 0.018                   ;# M1 and M2 follow the cell rails

# M9 STRAPS
# North-south, VSS halfway between two VDD straps, pitch per net. Dense
# enough that every row piece and every macro 3.6 um wide or more is crossed
# by both supplies, so every rail gets stacked vias. Sized for the heap end,
# about 3.3 W/mm2.
set m9_width 1.2
set m9_pitch 4.8
set m9_offset 1.0

# M8 STRAPS
# East-west over the macros only. M8 runs along the rails, and a strap over
# the rows cut off every rail under it from M9. A macro's M4 supply pins go
# to M9 through the gaps between the M8 straps. Joining M4 to M8 directly
# left supply fill along every pin row on M5 to M7, over the whole macro.
set m8_width 0.8
set m8_pitch 4.8
set m8_offset 0.4

# VIAS
# pdngen's default via arrays above M6 break the deck's cut spacing. Two
# columns of cuts a stack keep M3 to M7 open under the straps.
set cut_pitch 0.114
set stack_columns 2

source flow/config/common.tcl
source flow/config/route.tcl
set out $::env(FLOW_BUILD)
# The frozen flow fills its Vt step's database; the late change names its own (eco/eco.mk).
read_db [expr {[info exists ::env(FILL_INPUT)] ? $::env(FILL_INPUT) : "$out/5_3_vt.odb"}]

# FILL
# Every gap in the rows, taps left in place.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $out/5_4_fill.odb

source flow/config/common.tcl
source flow/config/route.tcl
set out $::env(FLOW_BUILD)
read_db $out/5_3_eco.odb

# FILL
# Every gap in the rows, taps left in place.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $out/5_4_fill.odb

source flow/config/common.tcl
source flow/config/place.tcl
set out $::env(FLOW_BUILD)
set stage_input $out/3_1_place_global.odb
source flow/load.tcl
add_skew_allowance $skew_allowance_setup $skew_allowance_hold

# LEGALIZATION
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR AT SS
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# New buffers need their supplies
global_connect

write_db $out/3_2_place_detail.odb
set stage 3_2_place_detail
source flow/report.tcl

source flow/config/common.tcl
source flow/config/place.tcl
set out $::env(FLOW_BUILD)
set stage_input $out/2_6_scan.odb
source flow/load.tcl
add_skew_allowance $skew_allowance_setup $skew_allowance_hold

# GLOBAL PLACEMENT
if {[info exists ::env(PLACE_EFFORT)]} {
  set place_effort $::env(PLACE_EFFORT)
}
set effort_args {}
if {$place_effort eq "ci"} {
  set effort_args [list -timing_driven_net_reweight_overflow {70 40}]
}
global_placement -timing_driven -density $place_density \
  -pad_left $place_pad -pad_right $place_pad {*}$effort_args

# PORT BUFFERS
# Every port that switches meets a buffer, so its load and drive are the
# same for every bit. Ports under case analysis get none from buffer_ports.
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -max_utilization $max_utilization

# New buffers need their supplies
global_connect

write_db $out/3_1_place_global.odb
set stage 3_1_place_global
source flow/report.tcl

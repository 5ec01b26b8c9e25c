source flow/config/common.tcl
source flow/config/place.tcl
source flow/config/cts.tcl
source flow/config/route.tcl
set out $::env(FLOW_BUILD)
set stage_input $out/4_2_repair.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# GLOBAL ROUTE
# No -allow_congestion: an overflow stops the flow here, ahead of the detailed
# router, with the congestion report beside the log.
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $out/5_1_global_route_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
# Wires along their guides cost more than placement estimated. Repair then
# routes the changed nets again.
estimate_parasitics -global_routing
puts "Before repair: setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
if {$repair_after_global_route} {
  global_route -start_incremental
  repair_design -max_utilization $max_utilization
  repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_utilization $max_utilization
  set_dont_use [get_lib_cells $hold_cells]
  set_placement_padding -global -left $place_pad -right $place_pad
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $out/5_1_global_route_congestion.rpt
  global_connect
  estimate_parasitics -global_routing
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing to
# repair, and the check stands as a record.
check_antennas -verbose

write_db $out/5_1_global_route.odb
set stage 5_1_global_route
set parasitics global_routing
set flow_constraints "scan_en free"
source flow/report.tcl

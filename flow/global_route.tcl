source flow/config/common.tcl
source flow/config/route.tcl
set out $::env(FLOW_BUILD)
set stage_input $out/4_1_cts.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# No -allow_congestion: an overflow stops the flow here, ahead of the detailed
# router, with the congestion report beside the log.
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $signal_route_layers $layer_adjustment
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $out/5_1_global_route_congestion.rpt -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing to
# repair, and the check stands as a record.
check_antennas -verbose

write_db $out/5_1_global_route.odb
set stage 5_1_global_route
set parasitics global_routing
set flow_constraints "before parasitics"
source flow/report.tcl

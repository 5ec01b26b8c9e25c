source flow/config/common.tcl
source flow/config/route.tcl
set out $::env(FLOW_BUILD)
read_db $out/5_1_global_route.odb
set_thread_count $threads

# DETAILED ROUTE
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -droute_end_iter $route_end_iteration -output_drc $out/5_2_route_drc.rpt -verbose 1
check_antennas

write_db $out/5_2_route.odb

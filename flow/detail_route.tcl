source flow/config/common.tcl
source flow/config/route.tcl
set out $::env(FLOW_BUILD)
read_db $out/5_1_global_route.odb
set_thread_count $threads

# DETAILED ROUTE
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_route_layers
detailed_route -droute_end_iter $route_end_iteration -output_drc $out/5_2_route_drc.rpt -verbose 1
check_antennas

write_db $out/5_2_route.odb

source flow/config/common.tcl
source flow/config/place.tcl
source flow/config/cts.tcl
source flow/config/route.tcl
set out $::env(FLOW_BUILD)
set stage_input $out/5_2_route.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# PARASITICS OF THE ROUTED DATABASE
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/5_3_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_3_eco_before.spef
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# REPAIR
# Only where the routed database misses. New and resized cells are placed
# among locked neighbours, and only their nets are routed again.
if {$eco_repair && ($setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin)} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization \
    -skip_gate_cloning -skip_pin_swap
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5 \
    -max_utilization $max_utilization
  set_dont_use [get_lib_cells $hold_cells]

  # Locked cells stay where they were routed
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental
  set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_route_layers
  detailed_route -droute_end_iter $route_end_iteration -output_drc $out/5_3_eco_drc.rpt -verbose 1
}

write_db $out/5_3_eco.odb

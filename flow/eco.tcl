source flow/config/common.tcl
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
# This session only decides the changes. Extraction drops the router's
# patches, so eco_apply.tcl makes them on the routed database itself.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/5_3_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_3_eco.spef
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Routed: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# HOLD BY VT SWAP
# A launching register's clock driver in SLVT takes its LVT twin, which has
# the same footprint and pins, so no wire changes. A swap stays only if hold
# improves (total negative slack) and setup keeps its margin.
set swaps {}
set starts {}
foreach end [find_timing_paths -path_delay min -corner $hold_corner -slack_max $eco_hold_margin \
               -group_path_count 200 -endpoint_path_count 1] {
  set start [[$end path] start_path]
  if {$start eq "NULL" || $start eq ""} continue
  set cell [get_cells -quiet -of_objects [$start pin]]
  if {$cell ne ""} { dict set starts $cell 1 }
}

# The paths above are stale after the first swap, so only the registers are
# kept. A swap keeps the instance, so their handles stay valid.
foreach cell [dict keys $starts] {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} continue
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set name [[sta::sta_to_db_inst $buffer] getName]
  set master [get_property $buffer ref_name]
  if {[dict exists $swaps $name] || ![string match *_SL $master]} continue
  set twin [string range $master 0 end-2]L
  if {[get_lib_cells -quiet $twin] eq ""} continue
  set tns_before [sta::total_negative_slack_cmd min]
  replace_cell $buffer $twin
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {[sta::total_negative_slack_cmd min] > $tns_before && $setup_after >= $eco_setup_margin} {
    dict set swaps $name $twin
    puts [format "Swapped %s to %s: setup %.1f ps, hold %.1f ps" $name $twin $setup_after $hold_after]
  } else {
    replace_cell $buffer $master
  }
}
set file [open $out/5_3_eco_swaps.tcl w]
dict for {name twin} $swaps {
  puts $file [list swap $name $twin]
}
close $file
puts [format "ECO: %d swaps, setup %.1f ps, hold %.1f ps" [dict size $swaps] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

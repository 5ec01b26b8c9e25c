source flow/config/common.tcl
source flow/config/route.tcl
source flow/eco_wires.tcl
source eco/flow/changes.tcl
set out $::env(FLOW_BUILD)
set stage_input $out/6_final.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [open $out/eco_report.rpt w]

# CELLS AND WIRES AGAINST THE FROZEN LAYOUT
# Fill is left out of the cell counts, since the fill stage lays it anew.
proc placed_cells {block} {
  set state [cell_state $block]
  foreach name [dict keys $state] {
    if {[string match FILLER* [lindex [dict get $state $name] 0]]} { dict unset state $name }
  }
  return $state
}
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN)
set frozen_block [[$frozen_db getChip] getBlock]
set changes [cell_changes [placed_cells $frozen_block] [placed_cells $block]]
write_wire_listing $frozen_block $out/eco_wires_frozen.txt
odb::dbDatabase_destroy $frozen_db
write_wire_listing $block $out/eco_wires_final.txt
set outside [compare_wire_listings $out/eco_wires_frozen.txt $out/eco_wires_final.txt $out/eco_final_nets.txt]

set before [read_wire_listing $out/eco_wires_frozen.txt]
set after [read_wire_listing $out/eco_wires_final.txt]
set rerouted 0
dict for {name signature} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} { incr rerouted }
}
set gone 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} { incr gone }
}
set file [open $out/eco_final_nets.txt]
set listed [llength [split [string trim [read $file]] \n]]
close $file

puts $report "CHANGES AGAINST THE FROZEN LAYOUT (fill aside)"
foreach kind {added removed resized moved} {
  puts $report [format "cells_%-14s %8d" $kind [llength [dict get $changes $kind]]]
}
puts $report [format "nets_rerouted        %8d" $rerouted]
puts $report [format "nets_removed         %8d" $gone]
puts $report [format "nets_listed          %8d" $listed]
puts $report [format "nets_changed_outside %8d" [llength $outside]]

# DESIGN RULES
# The markers that the ECO route left, from its own report. The router's
# checker over the whole die took all 47 GB of memory here and was killed;
# sign-off's routing and drc checks judge the final layout.
set file [open $out/5_3_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts $report [format "drc_markers          %8d" $markers]

# EXTRACTED TIMING
# The SPEF of the final stage, read in this session of its own. scan_en is
# held at 0 by the functional SDC.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}
puts $report "\nTIMING (extracted, SS setup, FF hold, functional SDC, propagated clocks)"
puts $report [format "setup_wns_ps         %8.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps         %8.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps          %8.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ps          %8.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set setup_ends [llength [find_timing_paths -path_delay max -corner $setup_corner -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]]
set hold_ends [llength [find_timing_paths -path_delay min -corner $hold_corner -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]]
puts $report [format "setup_failing_ends   %8d" $setup_ends]
puts $report [format "hold_failing_ends    %8d" $hold_ends]

puts $report "\nCELLS ADDED"
foreach name [lsort [dict get $changes added]] {
  puts $report "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $report "\nCELLS REMOVED"
foreach name [lsort [dict get $changes removed]] {
  puts $report "  $name"
}
close $report
report_checks -path_delay max -corner $setup_corner -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 >> $out/eco_report.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count 5 -digits 1 >> $out/eco_report.rpt
puts [exec sed -n {1,/^CELLS ADDED/p} $out/eco_report.rpt]

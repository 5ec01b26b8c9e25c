# Stage report, in the session of the stage. Needs $stage, $out and, for
# timing, the corners and constraints loaded.
source flow/config/floorplan.tcl
source flow/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $out/$stage.rpt
set file [open $report w]

# AREA
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set counts {}
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[string match TAPCELL* $name]} { dict incr counts taps }
  if {[regexp {^(SDFH|DFF|ASYNC_DFF)} $name]} { dict incr counts flops }
  if {[string match SDFH* $name]} { dict incr counts scan_flops }
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} { set unit (top) }
  dict incr units $unit
}
foreach key {cells slvt taps flops scan_flops} {
  if {![dict exists $counts $key]} { dict set counts $key 0 }
}
puts $file "STAGE $stage"
puts $file [format "core_area_um2        %10.1f" $core_area]
puts $file [format "cell_area_um2        %10.1f" $cell_area]
puts $file [format "macro_area_um2       %10.1f" $macro_area]
puts $file [format "utilization_pct      %10.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $file [format "cells                %10d" [dict get $counts cells]]
puts $file [format "flops                %10d" [dict get $counts flops]]
puts $file [format "scan_flops           %10d" [dict get $counts scan_flops]]
puts $file [format "taps                 %10d" [dict get $counts taps]]
puts $file [format "slvt_pct             %10.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]

puts $file "\nCELLS PER UNIT"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $file [format "  %-24s %8d" $unit $count]
}

puts $file "\nDENSITY PER REGION (cells over free row area)"
dict for {key values} [region_density $block] {
  lassign $values free used
  if {$free > 0} {
    puts $file [format "  %-18s %8.1f um2 free %8.1f um2 cells %5.1f%%" $key $free $used [expr {100 * $used / $free}]]
  }
}

# TIMING
if {[info exists timing_loaded] || [llength [all_clocks]]} {
  set setup_flow [sta::worst_slack_cmd max]
  set tns_flow [sta::total_negative_slack_cmd max]
  read_sdc constraints/eudora_sch_func.sdc
  set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
  if {![info exists parasitics]} { set parasitics placement }
  # The SDC's loads are timed wrongly until the SPEF is read again
  if {$parasitics eq "extracted"} {
    foreach corner $corners { read_spef -corner $corner $spef_file }
  } else {
    estimate_parasitics -$parasitics
  }
  puts $file "\nTIMING (SS setup, FF hold; the functional SDC alone, $clocks, $parasitics parasitics)"
  puts $file [format "setup_wns_ps         %10.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $file [format "setup_tns_ps         %10.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "hold_wns_ps          %10.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {![info exists flow_constraints]} { set flow_constraints "with the skew allowance" }
  puts $file [format "setup_wns_flow_ps    %10.1f   (%s)" [sta::time_sta_ui $setup_flow] $flow_constraints]
  puts $file [format "setup_tns_flow_ps    %10.1f" [sta::time_sta_ui $tns_flow]]
  close $file
  report_checks -path_delay max -corner $setup_corner -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -corner $hold_corner -group_path_count 3 -digits 1 >> $report
  check_setup -verbose >> $report
} else {
  close $file
}
puts "Report: $report"

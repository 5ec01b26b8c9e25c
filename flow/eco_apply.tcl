source flow/config/common.tcl
source flow/config/place.tcl
source flow/config/cts.tcl
source flow/config/route.tcl
set out $::env(FLOW_BUILD)
# A marker report from an earlier round would stand for a route not run in this one.
file delete -force $out/5_3_eco_drc.rpt
set stage_input $out/5_2_route.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]

# SWAPS
set swaps 0
proc swap {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name" }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr ::swaps
}
source $out/5_3_eco_swaps.tcl
puts "ECO swaps: $swaps"

# PARASITICS OF THE ROUTED DATABASE
# The SPEF of eco.tcl stands for the routed wires, which the swaps keep.
# Extracting here would drop the router's patches from the database.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $out/5_3_eco.spef
}
proc endpoints_under {delay corner margin} {
  llength [find_timing_paths -path_delay $delay -corner $corner -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1]
}
proc report_slack {label} {
  global setup_corner hold_corner eco_repair_setup_margin eco_repair_hold_margin
  puts [format "%s: setup %.1f ps (%d endpoints under %.1f ps), hold %.1f ps (%d endpoints under %.1f ps)" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [endpoints_under max $setup_corner $eco_repair_setup_margin] $eco_repair_setup_margin \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [endpoints_under min $hold_corner $eco_repair_hold_margin] $eco_repair_hold_margin]
}

# Margins can be raised from the environment, to exercise the ECO on a
# database that already meets them
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set eco_repair_hold_margin $::env(ECO_HOLD_MARGIN) }
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set eco_repair_setup_margin $::env(ECO_SETUP_MARGIN) }
report_slack "After swaps"

# STATE BEFORE REPAIR
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set cells_before [cell_state $block]
set nets_before [net_state $block]

# REPAIR WITH CELLS
# The incremental global route is opened ahead of any edit, so that it sees
# every net that the resizer and the legalizer change.
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# The routed wires left 4 pins up to 4 ps over sign-off's 320 ps slew limit at
# SS (run 09) where the estimates before routing showed none, so slew is
# repaired on the extracted database too.
set eco_slew_margin 2                  ;# % under the limit
repair_design -slew_margin $eco_slew_margin -max_utilization $max_utilization
# Buffer removal crashed the resizer on the routed database (a segmentation
# fault in its slew estimate), so setup repair only sizes and buffers here.
repair_timing -setup -setup_margin $eco_repair_setup_margin -max_utilization $max_utilization \
  -skip_buffer_removal
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_repair_hold_margin -max_buffer_percent $eco_hold_buffer_percent \
  -max_utilization $max_utilization
set_dont_use [get_lib_cells $hold_cells]
report_slack "After repair, as the resizer estimates"

# LEGALIZATION
# Cells placed before the ECO are locked, so that only new and resized cells
# move and the other nets keep their pins.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set cells_after [cell_state $block]
set added {}
set resized {}
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {[lindex $state 0] ne $master} { lappend resized $name }
  if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} { lappend moved $name }
}
set removed [lmap name [dict keys $cells_before] {
  if {[dict exists $cells_after $name]} continue
  set name
}]

# Nets whose pins changed, and every net on a resized or moved cell, whose
# pin shapes or positions changed with it.
set nets_after [net_state $block]
set eco_nets {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set eco_nets $name 1
  }
}
foreach name [lsort -unique [concat $resized $moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set eco_nets [$net getName] 1 }
  }
}
set eco_nets [lsort [dict keys $eco_nets]]
set removed_nets [lmap name [dict keys $nets_before] {
  if {[dict exists $nets_after $name]} continue
  set name
}]

set file [open $out/5_3_eco_cells.txt w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name [lsort $names] {
    set master [expr {[dict exists $cells_after $name] ? [lindex [dict get $cells_after $name] 0] : "-"}]
    puts $file [list $kind $name $master]
  }
}
close $file
set file [open $out/5_3_eco_nets.txt w]
puts $file [join [lsort [concat $eco_nets $removed_nets]] \n]
close $file
puts [format "ECO cells: %d added, %d removed, %d resized, %d moved; %d nets to reroute, %d removed" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $eco_nets] \
  [llength $removed_nets]]

# With nothing left to mend, no net is touched and the router is not started, since it
# stops on a route with no guides (DRT-0626).
if {[llength $eco_nets]} {
  source flow/eco_route.tcl
} else {
  puts "ECO route: no touched nets"
}

write_db $out/5_3_eco.odb

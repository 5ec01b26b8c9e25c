source flow/config/common.tcl
source flow/config/place.tcl
source flow/config/cts.tcl
if {[info exists ::env(CTS_SETTINGS)]} { source $::env(CTS_SETTINGS) }
set out $::env(FLOW_BUILD)
set stage_input $out/3_3_scan_chains.odb
source flow/load.tcl
set block [ord::get_db_block]

# SHIFT PATHS
# scan_en stays free, so that the chains' shift paths get hold repair and the
# enable's own net is buffered. The functional SDC holds it at 0. The enable
# itself changes only between shifts, with cycles to settle, so its own
# paths are left to the shift mode.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
free_scan_enable
set_wire_rc -clock -layer $clock_layer

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off here and, once the
# register tree is built, each macro gets a buffer of its own beside its pins,
# fed from the net above its nearest leaf. The macro then sits one level
# below that net, as the flops of the leaf do. Joined to a leaf directly, a
# macro 50 um away saw 408 ps of slew and 280 ps more latency than the flops.
set macro_clocks {}
foreach inst [expr {$macro_clock_mode eq "register_tree" ? [$block getInsts] : {}}] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    set name [[$pin getMTerm] getName]
    if {$name ni $macro_clock_pins || [$pin getNet] eq "NULL"} continue
    dict set macro_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}

# CLOCK TREE
set_routing_layers -clock $clock_route_layers
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets {*}$tree_options

# Leaves: nets below a clock root that drive flops, not clock gates
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        set drives_register 1
      }
    }
    if {$drives_register} { lappend leaves $net }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
dict for {name root} $macro_clocks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [clock_leaves [$block findNet $root]] {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [driver_of $best]
  set feed [expr {$leaf_buffer eq "" ? $best : [[$leaf_buffer findITerm A] getNet]}]

  set buffer [odb::dbInst_create $block $macro_buffer_master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in $macro_clock_pins} { $pin connect $net }
  }
  set offset [expr {[$inst getOrient] eq "MY" ? 0 : -[$macro_buffer_master getWidth]}]
  $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Macro %s clocked through %s from %s, leaf %.1f um away" $name [$buffer getName] \
    [$feed getName] [expr {double($best_distance) / $dbu}]]
}
global_connect

# LEGALIZATION
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean arrival, which the SDC measures
# only once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement

# CLOCK PIN SLEW
# Sign-off allows 60 ps at the clock pins at TT, about 64 ps at SS on these
# nets (run 06: 69 ps at TT where SS read 73). The builder leaves some leaves
# and the macro branches slower, so their drivers are sized up, a step a round.
for {set round 0} {$round < 3} {incr round} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set slow [get_full_name [get_cells -of_objects $driver]] 1
  }
  set resized 0
  foreach name [dict keys $slow] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set index [lsearch $clock_sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $clock_sizes] - 1} continue
    replace_cell [get_cells $name] [lindex $clock_sizes [expr {$index + 1}]]
    incr resized
  }
  puts "Clock slew round $round: [dict size $slow] drivers over $clock_slew_limit ps, $resized sized up"
  if {$resized == 0} break
  estimate_parasitics -placement
}
detailed_placement

# REPAIR
# Slew and capacitance only. Timing repair is the next stage.
repair_design -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $out/4_1_cts.odb
set stage 4_1_cts
set flow_constraints "scan_en free"
source flow/report.tcl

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

# TREE
# The port, trunk, spine and taps are ours (flow/clock_trunk.tcl). The
# builder grows the tree below each tap and each clock gate, and hclk's whole
# tree.
source flow/clock_trunk.tcl
set_routing_layers -clock $clock_route_layers
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets {*}$tree_options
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
# Done ahead of the branch balance, which then sees the final leaf delays.
proc slow_clock_drivers {limit} {
  set pins [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]]
  set slow {}
  foreach pin $pins {
    if {[get_property $pin slew_max] <= $limit} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set slow [get_full_name [get_cells -of_objects $driver]] 1
  }
  return [dict keys $slow]
}

for {set round 0} {$round < 3} {incr round} {
  set slow [slow_clock_drivers $clock_slew_limit]
  set resized 0
  foreach name $slow {
    # The builder names gated branches' buffers after their nets, with a
    # slash in the name, so the instance is found through the timer.
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set index [lsearch $clock_sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $clock_sizes] - 1} continue
    replace_cell [get_cells $name] [lindex $clock_sizes [expr {$index + 1}]]
    incr resized
  }
  puts "Clock slew round $round: [llength $slow] drivers over $clock_slew_limit ps, $resized sized up"
  if {$resized == 0} break
  estimate_parasitics -placement
}

# A driver still slow at the largest size reaches its sinks over long wires
# (the builder leaves small gated nets without leaf buffers, and some gates
# sit far from the spine). A copy of the driver, fed from the same net and
# placed at their centre, takes the farther half of its loads, so that the
# sinks keep their depth.
set clones 0
foreach name [slow_clock_drivers $clock_slew_limit] {
  set driver [sta::sta_to_db_inst [get_cells $name]]
  set output [$driver findITerm Y]
  if {$output eq "NULL"} continue
  lassign [iterm_location $output] driver_x driver_y
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_location $iterm] x y
    lappend loads [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set far [lrange [lsort -integer -index 3 $loads] [expr {[llength $loads] / 2}] end]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far]}]
  set net [clock_buffer clock_clone_$clones [[$driver getMaster] getName] $x $y [[$driver findITerm A] getNet]]
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  incr clones
}
puts "Clock slew: $clones drivers copied"
estimate_parasitics -placement

# BRANCH BALANCE
source flow/clock_balance.tcl
detailed_placement
estimate_parasitics -placement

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

source flow/config/common.tcl
source flow/config/place.tcl
source flow/config/cts.tcl
source flow/config/route.tcl
source eco/flow/config.tcl
source eco/flow/changes.tcl
set out $::env(FLOW_BUILD)
set stage_input $out/5_3_patch.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED PATCH
# Placement estimates missed the routed patch by far in run 10 (setup -48.5 ps
# estimated, -1,132 ps extracted), so this round repairs on extracted wires.
# eco/flow/extract.tcl extracts them in a session of its own, since
# extraction drops the router's patches from the database it works on, and
# the route below would then start from a million markers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $out/5_3_patch.spef
}
# Nets that the resizer changes get placement estimates, the others keep
# their extracted wires. Without a source the resizer timed its own nets on
# wire load models (EST-0027 in run 12), with no wire at all.
est::set_parasitics_src placement
proc report_slack {label} {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "Routed patch, extracted"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators

# FROZEN CELLS AND NETS
# Cells that the patch did not add are the frozen layout's. Nets that the
# patch did not touch are held, so that the resizer buffers only the ECO's
# own nets.
set file [open $out/eco_patch_cells.txt]
set patch_cells [string trimright [read $file] \n]
close $file
set added {}
foreach line [split $patch_cells \n] {
  if {[lindex $line 0] eq "added"} { dict set added [lindex $line 1] 1 }
}
set file [open $out/eco_patch_nets.txt]
set patch_nets {}
foreach name [split [read $file] \n] {
  if {$name ne ""} { dict set patch_nets $name 1 }
}
close $file
set cells_before [cell_state $block]
set nets_before [net_state $block]
# The nets on the write pins of macros whose write clock took pads lost hold
# slack to the pads, and stay open to the hold repair too.
set write_pin_nets {}
foreach {name count} $eco_write_clock_pads {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[regexp {^(wdata_in|waddr_in|wen_in|wmask_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict set write_pin_nets [[$iterm getNet] getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $patch_nets [$net getName]]} continue
  if {[dict exists $write_pin_nets [$net getName]]} continue
  if {[$net getSigType] eq "CLOCK"} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "Nets held from repair: [llength $held]"

# REPAIR
set_routing_layers -signal $signal_route_layers -clock $clock_route_layers
foreach {layer adjustment} $eco_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
proc repair {args} {
  if {[catch {{*}$args} message]} { puts "ECO repair stopped: [lindex $args 0]: $message" }
}
set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair repair_design -slew_margin $eco_route_slew_margin -max_utilization $max_utilization
repair repair_timing -setup -setup_margin $eco_route_setup_margin -max_utilization $max_utilization {*}$moves
unset_dont_use [get_lib_cells $hold_cells]
# Only scan inputs that a new flop has or that a new flop drives take these
# cells: the other scan nets on the patch's list only lost their wires to the
# route. Unfiltered, run 13 gave over 1,700 cells, mostly to frozen flops with 14 to
# 15 ps of shift hold that the frozen flow had left them. The others are held
# for the moment, which si_hold_cells passes over.
set si_held {}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net isDoNotTouch]} continue
  set from_new 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [dict exists $added [[$other getInst] getName]]} { set from_new 1 }
  }
  if {$from_new} continue
  $net setDoNotTouch 1
  lappend si_held $net
}
puts "ECO scan hold cells: [si_hold_cells $eco_si_hold_target]"
foreach net $si_held {
  $net setDoNotTouch 0
}
set guarded [hold_setup_guard $eco_route_hold_setup_guard]
repair repair_timing -hold -hold_margin $eco_route_hold_margin -setup_margin $eco_route_setup_margin \
  -max_utilization $max_utilization {*}$moves
set_dont_use [get_lib_cells $hold_cells]
foreach net $guarded {
  $net setDoNotTouch 0
}
report_slack "After repair, as the resizer estimates"
foreach net $held {
  $net setDoNotTouch 0
}
# A frozen cell may change size where it keeps its width and place, which
# sign-off's frozen placement allows. Any other size goes back.
set restored {}
set resized_frozen 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name] || ![dict exists $cells_before $name]} continue
  set master [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
  if {[$inst getMaster] eq $master} continue
  if {[[$inst getMaster] getWidth] == [$master getWidth]} {
    incr resized_frozen
  } else {
    $inst swapMaster $master
    lappend restored $inst
  }
}
puts "Frozen cells resized in place: $resized_frozen, given their master back: [llength $restored]"
# A cell given its master back loses what the resizer had done with it. Run 13
# call 2 read slew 347 ps at SS (limit 320) on the net of a frozen flop's QN that
# drives four loads, one of them an ECO gate. A second slew and capacitance pass
# keeps those cells and the untouched nets as they are, so that it can only
# buffer. The cause is inferred from the restore, not traced.
foreach net $held {
  $net setDoNotTouch 1
}
foreach inst $restored {
  $inst setDoNotTouch 1
}
repair repair_design -slew_margin $eco_route_slew_margin -max_utilization $max_utilization
foreach inst $restored {
  $inst setDoNotTouch 0
}
foreach net $held {
  $net setDoNotTouch 0
}
set restored_again 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name] || ![dict exists $cells_before $name]} continue
  set master [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
  if {[$inst getMaster] ne $master && [[$inst getMaster] getWidth] != [$master getWidth]} {
    $inst swapMaster $master
    incr restored_again
  }
}
puts "Second slew pass: frozen cells given their master back: $restored_again"
# insert_buffer gave each scan hold cell's net the cell's own name, which the
# Verilog netlist cannot hold for both (run 13 call 2: sign-off found no
# parasitics for 120 such nets). The nets take a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^eco_si_hold[0-9]+$} $name] && [$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Scan hold nets renamed: $renamed"
global_connect

# LEGALIZATION
# Every cell placed before this round is locked, frozen cells resized in
# place too, so that only the new buffers and resized ECO cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[dict exists $added $name] &&
      [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set changes [cell_changes $cells_before [cell_state $block]]
lassign [touched_nets $block $nets_before [net_state $block] $changes] eco_nets removed_nets
puts [format "ECO repair: %d cells added, %d resized, %d moved; %d nets to reroute" \
  [llength [dict get $changes added]] [llength [dict get $changes resized]] \
  [llength [dict get $changes moved]] [llength $eco_nets]]
set file [open $out/eco_cells.txt w]
puts $file $patch_cells
foreach name [lsort [dict get $changes added]] {
  puts $file [list added $name [[[$block findInst $name] getMaster] getName]]
}
close $file

# ROUTE
if {[llength $eco_nets]} {
  set eco_added $added
  foreach name [dict get $changes added] { dict set eco_added $name 1 }
  source eco/flow/route.tcl
} else {
  puts "ECO route: no touched nets"
}
set file [open $out/eco_nets.txt w]
puts $file [join [lsort -unique [concat [dict keys $patch_nets] $eco_nets]] \n]
close $file
write_db $out/5_3_repair.odb

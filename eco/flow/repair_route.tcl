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
# PINS AND PLACES
proc pin_of {iterm} {
  get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
# The worst slew at a net's input pins, in ps, on the parasitics at hand
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [pin_of $iterm]
    if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  return $worst
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc unique_name {prefix find} {
  for {set index 0} {[$::block $find $prefix$index] ne "NULL"} {incr index} {}
  return $prefix$index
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
# The edits below come after the incremental global route has started, so
# that it routes the nets they make (run 14's first try made them before it,
# and four nets between a frozen driver and its new buffer had no guides).
# The held list above was made before them, so the new nets are not held.
# CLOCK LEAVES THAT TOOK NEW FLOPS
# eco/flow/patch.py joins new flops to leaves of the tree and splits a leaf
# whose clock-pin slew its placement estimate puts over the limit. The
# estimate falls short of the routed leaves: run 13 call 3 read at most
# 49.0 ps after placement, 86.1 ps on the routed patch (at SS, leaf 42 of the
# first spine), and sign-off 70.9 ps at TT at 13 program flags of another
# leaf (limit 60). Here each leaf is judged on its extracted wires, against
# the tree's limit at SS less the slew margin. On a leaf over it, the new
# flops more than the reach away from the leaf buffer go, in clusters within
# the reach of each other, to new buffers of the leaf buffer's master at the
# clusters' centres, fed from the net that feeds the leaf buffer, so that
# they keep the tree's depth. A lone flop stays on its leaf.
# A net that drives clock buffers as well as new flops gives all its new
# flops to new buffers in the same way, whatever its slew: run 17 found ten
# new flops on the predictor's level-1 clock net, which made every leaf
# below it later and the launch of a frozen flop 21.8 ps later at SS
# (setup -3.0 ps at sign-off).
# Each new buffer stands next to the leaf buffer that it relieves, where the
# feeding net already runs, and the new leaf's wire goes out to its flops.
# Run 17's buffers stood at the clusters' centres, up to 35 um from the
# feeding net's driver, and took its wire from 72.8 to 130.5 um: every
# sibling leaf came 4 to 11 ps later at SS, and a frozen port register
# under one of them missed hold at FF by 0.087 ps.
set eco_leaf_reach 15                  ;# um
set leaf_limit [expr {$clock_slew_limit * (1 - $eco_route_slew_margin / 100.0)}]
set reach [expr {$eco_leaf_reach * [$block getDbUnitsPerMicron]}]
set leaf_splits {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set output [net_driver $net]
  if {$output eq "NULL"} continue
  set driver [$output getInst]
  set input [$driver findITerm A]
  if {[[$driver getMaster] isBlock] || $input eq "NULL" || [$input getNet] eq "NULL"} continue
  set feeds_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [dict exists $added [[$iterm getInst] getName]]} continue
    set sink [$iterm getInst]
    set sink_output [$sink getFirstOutput]
    if {![[$sink getMaster] isBlock] && $sink_output ne "NULL" && [$sink_output getNet] ne "NULL" &&
        [[$sink_output getNet] getSigType] eq "CLOCK"} { set feeds_tree 1 }
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $added [[$iterm getInst] getName]]} continue
    if {$feeds_tree || [distance [center [$iterm getInst]] [center $driver]] > $reach} { lappend far $iterm }
  }
  if {[llength $far] < 2} continue
  set slew [net_slew $net]
  if {!$feeds_tree && $slew <= $leaf_limit} continue
  set feed [$input getNet]
  while {[llength $far]} {
    set seed [lindex [lsort -integer -decreasing -index 0 [lmap iterm $far {
      list [distance [center [$iterm getInst]] [center $driver]] $iterm }]] 0 1]
    set cluster {}
    set rest {}
    foreach iterm $far {
      if {[llength $cluster] < $cluster_size &&
          [distance [center [$iterm getInst]] [center [$seed getInst]]] <= $reach} {
        lappend cluster $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    if {[llength $cluster] < 2} continue
    set buffer [odb::dbInst_create $block [$driver getMaster] [unique_name clkbuf_eco_leaf_ findInst]]
    set leaf [odb::dbNet_create $block [unique_name clknet_eco_leaf_ findNet]]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $leaf
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $leaf
    }
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend leaf_splits [list [$net getName] [$leaf getName] [$feed getName] [llength $cluster] $slew]
  }
}
if {[llength $leaf_splits]} {
  global_connect
}
# The new leaves have no wire in this round's timing: the estimator leaves
# nets edited in the database alone, and estimate_parasitics -placement
# gives clock nets no wire either (tried on run 13's routed patch). Their
# flops' clock is therefore judged a few ps early here; the extraction after
# the route, which the Vt swaps and sign-off read, has their wires. The
# leaves they left keep their extracted wires, with the wire to the moved
# flops still in, which errs on the slow side.
foreach split $leaf_splits {
  lassign $split name leaf feed count slew
  puts [format "Clock leaf %s: %.1f ps extracted; %d new flops to %s (%.1f ps without wire), fed from %s (%.1f ps)" \
    $name $slew $count $leaf [net_slew [$block findNet $leaf]] $feed [net_slew [$block findNet $feed]]]
}
puts "Clock leaves split: [llength [lsort -unique [lmap split $leaf_splits { lindex $split 0 }]]], new leaf buffers: [llength $leaf_splits]"

# SLEW ON NETS WHOSE DRIVER STAYS AS IT IS
# A frozen cell whose net the patch lengthened (an ECO gate among its loads)
# may break the slew limit on the extracted wire. The resizer's answer is a
# bigger driver, which the frozen placement gives back when its width
# differs, and its own estimate of the net then passes: run 13 call 3 left
# 349.4 ps at SS (limit 320) on the QN net of u_dispatch/judge_lateness[12],
# 23.6 fF of routed wire that the estimate put at 13.3 fF. Each such net over
# the limit less the margin takes a buffer at its driver's pin before the
# repair, which the repair may size.
# A net of a new or changed cell is judged the same way where the Vt step
# could not mend it, because its driver has no SLVT twin of the same width or
# is a flop. A flop's hold slack moves with the clock leaves that this round
# edits: in run 18 the new flop program_flag[29] drove 362.6 ps at SS into
# 11 pins at sign-off, and the Vt step refused its swap for hold. The other
# new drivers over the limit are left to the repair and the Vt step.
set eco_slew_limit 320                 ;# ps at SS, the library's max_transition that sign-off reads
set eco_slew_buffer BUFx4_ASAP7_75t_L
set slew_limit [expr {$eco_slew_limit * (1 - $eco_route_slew_margin / 100.0)}]
set changed_cells $added
foreach line [split $patch_cells \n] {
  if {[lindex $line 0] eq "resized"} { dict set changed_cells [lindex $line 1] 1 }
}
proc keeps_flavour {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} { return 1 }
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} { return 1 }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]}]
}
set slew_buffers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![dict exists $patch_nets [$net getName]]} continue
  set output [net_driver $net]
  if {$output eq "NULL"} continue
  set driver [$output getInst]
  if {[dict exists $changed_cells [$driver getName]] && ![keeps_flavour $driver]} continue
  set slew [net_slew $net]
  if {$slew <= $slew_limit} continue
  lappend slew_buffers [list $net $output $slew]
}
foreach entry $slew_buffers {
  lassign $entry net output slew
  lassign [$output getAvgXY] found x y
  if {!$found} { lassign [center [$output getInst]] x y }
  set name [unique_name eco_slew_ findInst]
  insert_buffer -buffer_cell $eco_slew_buffer -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name $name -net_name ${name}_net
  set kind [expr {[dict exists $changed_cells [[$output getInst] getName]] ? "new or changed" : "frozen"}]
  puts [format "Slew buffer on %s (%s driver %s/%s, %s): %.1f ps extracted, %.1f ps estimated after" [$net getName] \
    $kind [[$output getInst] getName] [[$output getMTerm] getName] [[[$output getInst] getMaster] getName] \
    $slew [net_slew $net]]
}
puts "Nets buffered for slew at their driver: [llength $slew_buffers]"

# HOLD CELLS OF THE PATCH ON SETUP PATHS
# The patch stage's hold repair judged setup on placement estimates. On run
# 15's frozen database it put an HB4xp67 (hold13294, 130.7 ps at SS) on the
# path from u_update.write_word[32] into u_state_b's wdata_in[31]; this round
# could only size it down to a BUFx4 (48.7 ps), and sign-off read setup
# -27.8 ps there, with 65.5 ps of hold slack at FF through the cell (a make
# of the ECO on that database at 34ae139). Each hold buffer that the patch
# added and whose output lies on a path under the guard of missing setup at
# SS, on the extracted wires, is taken out where its hold slack at FF less
# its own delay there keeps the hold margin. The hold repair below mends any
# hold that the removal costs elsewhere, off the guarded paths.
proc min_arrival {pin edge} {
  set value [get_property $pin arrival_min_$edge]
  return [expr {$value eq "" || $value eq "INF" || $value eq "-INF" ? "" : $value}]
}
set spare_hold_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $added $name] || ![regexp {^hold[0-9]+$} $name]} continue
  set input [get_pins -quiet $name/A]
  set output [get_pins -quiet $name/Y]
  if {$input eq "" || $output eq ""} continue
  set setup [get_property $output slack_max]
  set hold [get_property $output slack_min]
  if {$setup in {"" INF} || $hold in {"" INF} || $setup >= $eco_route_hold_setup_guard} continue
  set delay 0.0
  foreach edge {rise fall} {
    set from [min_arrival $input $edge]
    set to [min_arrival $output $edge]
    if {$from ne "" && $to ne ""} { set delay [expr {max($delay, $to - $from)}] }
  }
  if {$hold - $delay < $eco_route_hold_margin} continue
  lappend spare_hold_cells $name
  puts [format "Hold cell %s (%s) taken out: setup %.1f ps, hold %.1f ps less %.1f ps of its own delay" \
    $name [[$inst getMaster] getName] $setup $hold $delay]
}
# The cell comes out by hand, as the clock leaves above went in: its loads go
# to its input net, and the cell and its output net are destroyed. remove_buffers
# stopped with GRT-0703 in the incremental global route here.
foreach name $spare_hold_cells {
  set inst [$block findInst $name]
  set feed [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $feed
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] + [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
}
puts "Hold cells of the patch taken out of setup paths: [llength $spare_hold_cells]"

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
foreach name [lsort [dict get $changes removed]] {
  puts $file [list removed $name -]
}
close $file

# ROUTE
# The detailed route runs in sessions of its own (eco/flow/defer_route.tcl).
set eco_added $added
foreach name [dict get $changes added] { dict set eco_added $name 1 }
source eco/flow/defer_route.tcl
puts "ECO repair round: database for the detailed route written"

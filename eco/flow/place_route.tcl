# Second half of the ECO stage, in the session of eco/flow/patch.py, which
# opened the incremental global route ahead of its edits. Needs $block,
# $cells_before and $nets_before.

# REPAIR OF THE NEW CELLS
# Frozen nets that the patch left alone are held with dont_touch, so that
# the resizer buffers only new nets and those that are rerouted anyway. The
# frozen cells cannot be held the same way, since the resizer then refuses to
# buffer a net in front of their pins. The nets on the write pins of macros
# whose write clock took pads are not held either (eco/flow/patch.py).
set nets_patched [net_state $block]
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $nets_before $name] && ![$net isDoNotTouch] &&
      [dict get $nets_before $name] eq [dict get $nets_patched $name] && $name ni $eco_write_pin_nets} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
write_db $out/eco_2_patch.odb
proc report_slack {label} {
  puts [format "%s, placement parasitics: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "Before repair"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
# Pin swaps, clones and buffer removal would rewire frozen cells on held
# nets, which the database refuses. A repair that stops on such a refusal
# keeps what it did, and the stopping message is printed.
proc repair {args} {
  if {[catch {{*}$args} message]} { puts "ECO repair stopped: [lindex $args 0]: $message" }
}
set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair repair_design -slew_margin $eco_slew_repair_margin -max_utilization $max_utilization
repair repair_timing -setup -setup_margin $eco_setup_repair_margin -max_utilization $max_utilization {*}$moves
# The hold repair keeps the setup margin, and stays off nets on paths that
# are near to missing setup on these estimates (eco/flow/changes.tcl).
set guarded [hold_setup_guard $eco_hold_setup_guard]
unset_dont_use [get_lib_cells $hold_cells]
repair repair_timing -hold -hold_margin $eco_hold_repair_margin -setup_margin $eco_setup_repair_margin \
  -max_utilization $max_utilization {*}$moves
set_dont_use [get_lib_cells $hold_cells]
foreach net $guarded {
  $net setDoNotTouch 0
}
foreach net $held {
  $net setDoNotTouch 0
}
# A frozen cell keeps a new size only where its width, and so its place,
# stays the same, which sign-off's frozen placement allows.
set restored 0
set resized_frozen 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  set master [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
  if {[$inst getMaster] eq $master} continue
  if {[[$inst getMaster] getWidth] == [$master getWidth]} {
    incr resized_frozen
  } else {
    $inst swapMaster $master
    incr restored
  }
}
puts "Frozen cells resized in place: $resized_frozen, given their master back: $restored"
global_connect
legalize_new_cells
estimate_parasitics -placement
report_slack "After repair"

# CHANGES
set cells_after [cell_state $block]
set changes [cell_changes $cells_before $cells_after]
lassign [touched_nets $block $nets_before [net_state $block] $changes] eco_nets removed_nets
set file [open $out/eco_cells.txt w]
foreach kind {added removed resized moved} {
  foreach name [lsort [dict get $changes $kind]] {
    set master [expr {[dict exists $cells_after $name] ? [lindex [dict get $cells_after $name] 0] : "-"}]
    puts $file [list $kind $name $master]
  }
}
close $file
# Sign-off's frozen placement counts a removed or renamed cell as a change, so the
# configuration includes this list under except.
set file [open $out/frozen_except.toml w]
puts $file "# Frozen cells that the ECO removed or renamed (written by eco/flow/place_route.tcl)\n\[frozen\]\nexcept = \["
foreach name [lsort [concat [dict get $changes removed] $renamed_frozen]] {
  puts $file "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $file "\]"
close $file
puts [format "ECO cells: %d added, %d removed, %d resized, %d moved; %d nets to reroute, %d removed" \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] \
  [llength [dict get $changes resized]] [llength [dict get $changes moved]] \
  [llength $eco_nets] [llength $removed_nets]]
write_db $out/eco_3_place.odb

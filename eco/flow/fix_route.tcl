# LAST REPAIR ON THE EXTRACTED ROUTE
# The repair round (eco/flow/repair_route.tcl) judges on the routed patch and
# on its own estimates; its route, scan hold cells and the Vt step then give
# the layout that sign-off reads. In run 19 that layout missed slew on two
# nets (342.0 ps at SS against 320, QN nets of the new flops program_flag[59]
# and [102]: 161.7 and 271.0 ps on the routed patch, 334.8 and 322.5 ps after
# the round's scan hold cells and route) and hold by 1.4 ps at FF
# (record_key[12][15] QN to program_flag[113] SI), with the Vt step's figures
# equal to sign-off's. This stage starts from the Vt step's database and the
# extraction that it was judged on (the swaps change no wire), and mends only
# what is still over a margin of the limits there:
# - a net over the slew margin takes a buffer at its driver's pin, where the
#   setup slack at the driver keeps the guard; the Vt step has already given
#   every driver that it could its SLVT twin;
# - an endpoint under the hold floor takes a hold cell in front of its pin,
#   grown until the target is met on estimates, where the pin's setup slack
#   at SS keeps the guard.
# New cells are legalized with every other cell locked, and only the nets
# whose pins changed lose their wires. The detailed route runs in a session
# of its own (eco/flow/detail_route.tcl, in this stage's folder), then the
# layout is extracted again and the Vt step runs once more on it
# (eco/eco.mk).
source flow/config/common.tcl
source flow/config/place.tcl
source flow/config/cts.tcl
source flow/config/route.tcl
source eco/flow/config.tcl
source eco/flow/changes.tcl
set out $::env(FLOW_BUILD)
set stage_input $::env(ECO_FIX_INPUT)
set stage_spef $::env(ECO_FIX_SPEF)
source eco/flow/load_extracted.tcl
# Nets edited here get placement estimates, the others keep their extracted wires.
est::set_parasitics_src placement
set block [ord::get_db_block]

# MARGINS
# The nets that this stage edits are short next to the patch's, and are
# extracted again before sign-off, so the margins are smaller than the
# repair round's.
set fix_slew_limit 320                 ;# ps at SS, the library's max_transition that sign-off reads
# A net is taken from 2% under the limit: the frozen layout's worst net lies at
# 308.6 ps (run 19), which stays as it is.
set fix_slew_margin 2                  ;# % under the limit, on the extracted wires
set fix_slew_target 15                 ;# % under the limit, on estimates after the buffer
set fix_slew_setup_guard 60            ;# ps of setup slack at SS at the driver's pin
set fix_slew_buffer BUFx4_ASAP7_75t_L
# An endpoint is taken under the floor and its cell grown to the target. The
# frozen layout's endpoints with 6.3 ps at FF (run 19) stay as they are.
set fix_hold_floor 2                   ;# ps of hold slack at any corner
set fix_hold_target 10                 ;# ps, on estimates after the cell
set fix_hold_setup_guard 60            ;# ps of setup slack at SS at the endpoint
set fix_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc report_state {label} {
  set clock_worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF"} { set clock_worst [expr {max($clock_worst, $slew)}] }
  }
  puts [format "%s: setup %.1f ps, hold %.1f ps; worst slew %.1f ps against %.0f ps, %d pins over; worst clock-pin slew %.1f ps" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] [sta::max_slew_check_limit] \
    [sta::max_slew_violation_count] $clock_worst]
}
proc pin_of {iterm} {
  get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [pin_of $iterm]
    if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  return $worst
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc number {value} {
  expr {$value eq "" || $value eq "INF" ? 1e9 : $value}
}

report_state "Vt step's database, extracted"
report_check_types -max_slew -violators
set cells_before [cell_state $block]
set nets_before [net_state $block]
# Cells of the ECO so far (eco_cells.txt of the repair round): for the route,
# every other cell is the frozen layout's.
set added {}
set file [open $::env(ECO_FIX_CELLS)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "added"} { dict set added [lindex $line 1] 1 }
}
close $file

global_route -start_incremental

# SLEW
# Nets are judged at SS on the extracted wires; clock nets belong to the tree.
# A tie cell's net is constant, and sign-off judges no slew on it: the first
# try of this stage on run 19's database buffered one (u_cmd_store/_0803_,
# 488.1 ps in this session's figures, none in sign-off's).
set slew_limit [expr {$fix_slew_limit * (1 - $fix_slew_margin / 100.0)}]
set slew_target [expr {$fix_slew_limit * (1 - $fix_slew_target / 100.0)}]
proc is_tie {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { return 0 }
  }
  return 1
}
set slew_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set output [net_driver $net]
  if {$output eq "NULL" || [is_tie [$output getInst]]} continue
  set slew [net_slew $net]
  if {$slew > $slew_limit} { lappend slew_nets [list $net $output $slew] }
}
set slew_buffers 0
set slew_left {}
foreach entry $slew_nets {
  lassign $entry net output slew
  set setup [number [get_property [pin_of $output] slack_max]]
  if {$setup < $fix_slew_setup_guard} {
    puts [format "Slew %.1f ps on %s: driver %s has %.1f ps of setup slack, under the guard; left" \
      $slew [$net getName] [[$output getInst] getName] $setup]
    lappend slew_left [$net getName]
    continue
  }
  lassign [$output getAvgXY] found x y
  if {!$found} {
    set box [[$output getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $fix_slew_buffer -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco_fix_slew -net_name eco_fix_slew_net
  # insert_buffer numbers the names that it is given, so the buffer is found
  # as the one load left on the driver's net.
  set buffer NULL
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $fix_slew_buffer} {
    error "ECO fix: no buffer found after the driver of [$net getName]"
  }
  set name [$buffer getName]
  dict set added $name 1
  set after [expr {max([net_slew [$output getNet]], [net_slew [[$buffer findITerm Y] getNet]])}]
  puts [format "Slew %.1f ps on %s (driver %s/%s, %s, setup %.1f ps): buffer %s, %.1f ps estimated after" \
    $slew [$net getName] [[$output getInst] getName] [[$output getMTerm] getName] \
    [[[$output getInst] getMaster] getName] $setup $name $after]
  if {$after > $slew_target} { lappend slew_left [$net getName] }
  incr slew_buffers
}
puts "Slew: [llength $slew_nets] nets over [format %.1f $slew_limit] ps, $slew_buffers buffered, [llength $slew_left] left over the target ($slew_left)"

# HOLD
# Endpoints under the target at any corner, taken before the netlist changes.
set hold_pins {}
foreach end [find_timing_paths -path_delay min -slack_max $fix_hold_floor -group_path_count 20000 -endpoint_path_count 1] {
  lappend hold_pins [lindex [[$end path] pins] 0]
}
set hold_count 0
set hold_left {}
foreach pin $hold_pins {
  set name [get_full_name $pin]
  set before [number [get_property $pin slack_min]]
  set setup [number [get_property $pin slack_max]]
  if {$setup < $fix_hold_setup_guard} {
    puts [format "Hold %.1f ps at %s: setup slack %.1f ps, under the guard; left" $before $name $setup]
    lappend hold_left $name
    continue
  }
  insert_buffer -buffer_cell [lindex $fix_hold_cells 0] -load_pins $pin -buffer_name eco_fix_hold -net_name eco_fix_hold_net
  # The new cell is the pin's driver now.
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set cell_name [get_full_name $cell]
  if {[get_property $cell ref_name] ne [lindex $fix_hold_cells 0]} {
    error "ECO fix: no hold cell in front of $name (found [get_property $cell ref_name])"
  }
  foreach size [lrange $fix_hold_cells 1 end] {
    if {[number [get_property $pin slack_min]] >= $fix_hold_target} break
    replace_cell $cell [lindex [get_lib_cells $size] 0]
  }
  dict set added $cell_name 1
  set after [number [get_property $pin slack_min]]
  puts [format "Hold %.1f ps at %s: %s (%s), %.1f ps estimated after, setup %.1f ps" $before $name $cell_name \
    [get_property $cell ref_name] $after [number [get_property $pin slack_max]]]
  if {$after < $fix_hold_target} { lappend hold_left $name }
  incr hold_count
}
puts "Hold: [llength $hold_pins] endpoints under $fix_hold_floor ps, $hold_count hold cells, [llength $hold_left] left ($hold_left)"
report_state "After the edits, estimates on the edited nets"
global_connect

# LEGALIZATION
# Every cell that stood before this stage is locked, so that only the new cells move.
source eco/flow/legalize.tcl

# CHANGES
set changes [cell_changes $cells_before [cell_state $block]]
if {[llength [dict get $changes removed]] || [llength [dict get $changes resized]] || [llength [dict get $changes moved]]} {
  error "ECO fix: cells that stood before were removed, resized or moved: [dict get $changes removed] [dict get $changes resized] [dict get $changes moved]"
}
lassign [touched_nets $block $nets_before [net_state $block] $changes] eco_nets removed_nets
puts [format "ECO fix: %d cells added; %d nets to reroute" [llength [dict get $changes added]] [llength $eco_nets]]
set file [open $out/eco_fix_cells.txt w]
foreach name [lsort [dict get $changes added]] {
  puts $file [list added $name [[[$block findInst $name] getMaster] getName]]
}
close $file

# ROUTE
# As in the repair round: the detailed route runs in sessions of its own
# (eco/flow/defer_route.tcl).
set eco_added $added
source eco/flow/defer_route.tcl
puts "ECO fix: database for the detailed route written"

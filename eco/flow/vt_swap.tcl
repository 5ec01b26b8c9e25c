# LAST SETUP MISSES BY THRESHOLD VOLTAGE
# A routed database with its own extraction: the repaired ECO, or the frozen
# flow's ECO stage (flow/finish.mk, 5_3_vt). Each round takes
# the paths that miss setup at SS by less than the margin, and swaps every
# LVT gate on them for its SLVT twin. The twins have the same footprint and
# pins, so no wire changes and the extraction stays valid: this timing is
# the routed timing, not an estimate. A gate whose pins have less hold slack
# than the guard keeps its flavour, since the swap makes it faster at FF too.
# Flops count as gates here: a launching flop's clock-to-output is part of
# the path (run 12's worst path started at an LVT flop after 22 SLVT gates).
# Clock gates, clock buffers and macros are left alone.
#
# Run 11's hand run showed why the step is needed: the repair round judged
# setup on estimates at -16.3 ps and sign-off read -79.1 ps on the rerouted
# wires, in paths of 20 to 30 gates (the suspend addition into u_state_b,
# and the update stage's paths from the latency table, which the ECO's new
# loads slowed by some 50 ps). Cells are never resized or moved here.
source flow/config/common.tcl
source eco/flow/config.tcl
set out $::env(FLOW_BUILD)
set stage_input $::env(ECO_VT_INPUT)
set stage_spef $::env(ECO_VT_SPEF)
source eco/flow/load_extracted.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc report_slack {label} {
  puts [format "%s, extracted: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "Before the swaps"

# ELECTRICAL AND CLOCK FIGURES ON THE EXTRACTED WIRES
# The repair round judged slew partly on its own estimates, so the routed result is read
# here before any swap and again after them, against sign-off's limits at SS.
proc report_electrical {label} {
  set slack [sta::max_slew_check_slack]
  set limit [sta::max_slew_check_limit]
  set clock_worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF"} { set clock_worst [expr {max($clock_worst, $slew)}] }
  }
  puts [format "%s, extracted at SS: worst slew %.1f ps against %.0f ps (%.1f ps to spare), %d pins over; worst clock-pin slew %.1f ps" \
    $label [expr {$limit - $slack}] $limit $slack [sta::max_slew_violation_count] $clock_worst]
}

# The SLVT twin of an LVT gate, or "" where there is none of the same width
proc twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} { return "" }
  if {[$master isBlock] || [string match ICG* $base]} { return "" }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} { return "" }
  set other [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} { return "" }
  return $other
}

# The least hold slack on a gate's pins, in ps
proc hold_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set swaps {}
set refused {}

# SLEW AT THE NEW FLOPS' OUTPUTS
# A net whose worst pin slew at SS lies over the library's limit less the
# repair round's margin has its LVT driver swapped for its SLVT twin, which
# drives harder. The make of the ECO on run 15's frozen database at 34ae139
# left 10 pins at up to 351.9 ps (limit 320), all on the QN nets of three new
# program flags (SDFHx1 in LVT, three loads each), which the round's repair
# had judged on its wire estimate. The swap comes before the setup rounds,
# which read the timing after it.
set eco_slew_limit 320                 ;# ps at SS, the library's max_transition that sign-off reads
report_electrical "Before the swaps"
set slew_limit [expr {$eco_slew_limit * (1 - $eco_route_slew_margin / 100.0)}]
set slew_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set worst 0.0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  }
  if {$worst <= $slew_limit || $driver eq "NULL"} continue
  set other [twin $driver]
  if {$other eq ""} {
    puts [format "Slew %.1f ps on %s: driver %s has no SLVT twin" $worst [$net getName] [[$driver getMaster] getName]]
    continue
  }
  set cell [get_cells [$driver getName]]
  if {[hold_slack $cell] < $eco_vt_hold_guard} {
    dict set refused [$driver getName] 1
    puts [format "Slew %.1f ps on %s: driver %s refused for hold" $worst [$net getName] [$driver getName]]
    continue
  }
  puts [format "Slew %.1f ps on %s: driver %s to %s" $worst [$net getName] [$driver getName] [$other getName]]
  lappend swaps [list [$driver getName] [[$driver getMaster] getName] [$other getName]]
  $driver swapMaster $other
  incr slew_count
}
puts [format "Slew swaps over %.1f ps: %d drivers" $slew_limit $slew_count]

for {set round 1} {$round <= $eco_vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count $eco_vt_paths -endpoint_path_count 1 \
    -slack_max $eco_vt_setup_margin]
  set candidates {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} { error "ECO Vt swap: no instance [get_full_name $cell] in the database" }
      dict set candidates [$inst getName] [list $inst $cell]
    }
  }
  set count 0
  dict for {name found} $candidates {
    lassign $found inst cell
    set other [twin $inst]
    if {$other eq ""} continue
    if {[hold_slack $cell] < $eco_vt_hold_guard} {
      dict set refused $name 1
      continue
    }
    lappend swaps [list $name [[$inst getMaster] getName] [$other getName]]
    $inst swapMaster $other
    incr count
  }
  puts [format "Vt round %d: %d paths under %.1f ps, %d gates swapped" $round [llength $ends] $eco_vt_setup_margin $count]
  if {$count == 0} break
}
report_slack "After the swaps"
report_electrical "After the swaps"
report_checks -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1

set file [open $::env(ECO_VT_REPORT) w]
puts $file "# Gates swapped from LVT to SLVT on the ECO's routed database (eco/flow/vt_swap.tcl)"
foreach swap $swaps {
  puts $file $swap
}
close $file
puts "Vt swaps: [llength $swaps] gates, [dict size $refused] refused for hold"
write_db $::env(ECO_VT_OUTPUT)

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

# Cells added, removed, resized and moved between two states, as a dict of lists
proc cell_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[lindex $state 0] ne $master} { dict lappend changes resized $name }
    if {[lindex $state 1] ne $location || [lindex $state 2] ne $orient} { dict lappend changes moved $name }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} { dict lappend changes removed $name }
  }
  return $changes
}

# Nets whose pins changed, nets that are gone, and every net on a resized or
# moved cell, whose pin shapes or positions changed with it
proc touched_nets {block nets_before nets_after changes} {
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [lsort -unique [concat [dict get $changes resized] [dict get $changes moved]]] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
  }
  set removed {}
  foreach name [dict keys $nets_before] {
    if {![dict exists $nets_after $name]} { lappend removed $name }
  }
  return [list [lsort [dict keys $touched]] [lsort $removed]]
}

# Nets that the hold repair may not buffer: every net on a path that misses
# setup at SS by less than the guard (ps), unless it is held already. Run 12's
# placement-round hold repair put a hold buffer (HB4xp67, 129 ps at SS) on the
# net that starts the suspend addition's carry into u_state_b, for the hold of
# its low bits; the later rounds could only resize it (41.9 ps), and sign-off
# read setup -10.1 ps there. With these nets held, the hold repair buffers a
# branch that has room, or leaves the endpoint to a later round. Returns the
# nets it held, which the caller releases after the repair.
proc hold_setup_guard {guard} {
  set held {}
  set paths [find_timing_paths -path_delay max -corner ss -slack_max $guard \
    -group_path_count 20000 -endpoint_path_count 8 -unique_paths_to_endpoint]
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set dbnet [sta::sta_to_db_net $net]
      if {$dbnet eq "NULL" || [$dbnet isDoNotTouch] || [$dbnet isSpecial]} continue
      if {[$dbnet getSigType] eq "CLOCK"} continue
      $dbnet setDoNotTouch 1
      lappend held $dbnet
    }
  }
  puts [format "Hold repair kept off %d nets on %d paths under %.1f ps of setup slack" \
    [llength $held] [llength $paths] $guard]
  return $held
}

# Hold cells at scan inputs on the ECO's own nets: each SI endpoint whose
# hold slack lies under the target (ps) gets a hold cell in front of the pin,
# grown from HB1 to HB4 until it meets the target. Returns the number of cells.
proc si_hold_cells {target} {
  set sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set ends [find_timing_paths -path_delay min -slack_max $target -group_path_count 20000 -endpoint_path_count 1]
  # The paths are gone once the netlist changes, so the pins are taken first.
  # A path's pins run from its endpoint back to its clock source.
  set pins {}
  foreach end $ends {
    set pin [lindex [[$end path] pins] 0]
    if {[string match */SI [get_full_name $pin]]} { lappend pins $pin }
  }
  set count 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set dbnet [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$dbnet eq "NULL" || [$dbnet isDoNotTouch]} continue
    set before [get_property $pin slack_min]
    set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pin -buffer_name eco_si_hold -net_name eco_si_hold]
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set master [get_property $cell ref_name]
    if {$master ni $sizes} { error "ECO scan hold: no hold cell in front of $name (found $master)" }
    foreach size [lrange $sizes 1 end] {
      if {[get_property $pin slack_min] >= $target} break
      replace_cell $cell [lindex [get_lib_cells $size] 0]
    }
    puts [format "ECO scan hold: %s %.1f ps -> %.1f ps with %s" $name $before \
      [get_property $pin slack_min] [get_property $cell ref_name]]
    incr count
  }
  return $count
}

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

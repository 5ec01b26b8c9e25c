# The ECO's incremental route: flow/eco_route.tcl, shared with the frozen
# flow's own ECO stage, with two additions for the late change. Needs what
# flow/eco_route.tcl needs ($eco_nets, $out, the route settings, an open
# incremental global route) and eco/flow/changes.tcl.
#
# PIN ACCESS
# Run 11's route stopped in its third pass with DRT-1231 ("Pin
# u_control/credit_write_data[4]_reg/SE does not have access point"): the
# router had ripped up the scan-enable net of a frozen flop whose scan input
# and clock nets the ECO had rerouted, and found no access point for the pin
# of the net it had not been asked to route. Two measures:
# - Every signal net on a frozen cell that has a pin on a rerouted net is
#   rerouted too, so that the router computes access to all of the cell's
#   pins for its own nets. Clock nets are left out, since a rerouted leaf
#   moves the clock arrival of every flop on it.
# - If the router still stops on DRT-1231, the named pins' nets lose their
#   wires too, keep their guides, and the route runs again, up to
#   $eco_route_attempts times. Any other error stops the stage.

# Signal nets outside $eco_nets on the frozen cells that have a pin on one of
# them; cells named in $added are the ECO's own
proc nets_on_rerouted_cells {block added} {
  set listed {}
  foreach name $::eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set listed [$net getId] 1 }
  }
  set cells {}
  foreach id [dict keys $listed] {
    foreach iterm [[odb::dbNet_getNet $block $id] getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $added [$inst getName]]} { dict set cells [$inst getId] 1 }
    }
  }
  set found {}
  foreach id [dict keys $cells] {
    foreach iterm [[odb::dbInst_getInst $block $id] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $listed [$net getId]]} continue
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set found [$net getName] 1
    }
  }
  return [lsort [dict keys $found]]
}

# detailed_route that, on DRT-1231, reroutes the nets of the pins named and
# runs again. The nets so added are kept in $::eco_access_nets.
set eco_access_nets {}
if {[info commands eco_detailed_route_once] eq ""} {
  rename detailed_route eco_detailed_route_once
}
proc detailed_route {args} {
  set block [ord::get_db_block]
  # A route that the next round routes again may stop early (the patch route, below).
  if {[info exists ::eco_route_end_iteration]} {
    set index [lsearch -exact $args -droute_end_iter]
    if {$index < 0} { error "ECO: detailed_route called without -droute_end_iter" }
    lset args [expr {$index + 1}] $::eco_route_end_iteration
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_detailed_route_once {*}$args} message options]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] { set pin }]
    if {$message ne "DRT-1231" || ![llength $pins]} {
      return -options $options $message
    }
    if {$attempt >= $::eco_route_attempts} {
      error "ECO: detailed route stopped on DRT-1231 in $attempt attempts, last at [lsort -unique $pins]"
    }
    set nets {}
    foreach pin [lsort -unique $pins] {
      set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set terminal [string range $pin [expr {[string last / $pin] + 1}] end]
      set inst [$block findInst $cell]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $terminal]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: DRT-1231 names pin $pin, which has no net in the database"
      }
      set net [$iterm getNet]
      if {[llength [$net getGuides]] == 0} {
        error "ECO: net [$net getName] of pin $pin has no guides to route again"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      lappend nets [$net getName]
      lappend ::eco_access_nets [$net getName]
    }
    puts "ECO route, attempt $attempt: DRT-1231 at [lsort -unique $pins]; nets routed again: $nets"
  }
}

set eco_cell_nets [nets_on_rerouted_cells [ord::get_db_block] $eco_added]
puts "Signal nets on frozen cells with a rerouted pin, rerouted too: [llength $eco_cell_nets]"
set eco_nets [lsort -unique [concat $eco_nets $eco_cell_nets]]
# EARLY END
# The patch's route is read only by the repair round, which extracts it, and
# whose own route then takes every marker left on the die in its passes and
# must end with none. In run 19 the patch route had 42 markers after iteration
# 6 and spent 16 of its 56 minutes on iterations 7 to 10, at about 1.3 of 12
# threads. Where $eco_route_end_iteration is set, the route stops there, and
# up to $eco_route_marker_allowance markers are left to the next round; an
# unrouted net or more markers still stop the stage.
if {[info exists eco_route_end_iteration]} {
  if {[catch {source flow/eco_route.tcl} message options]} {
    if {![regexp {^ECO: detailed route left ([0-9]+) violations and 0 unrouted nets$} $message -> markers] ||
        $markers > $eco_route_marker_allowance} {
      return -options $options $message
    }
    puts "ECO route: ended at iteration $eco_route_end_iteration with $markers markers, which the repair round's route takes"
  }
} else {
  source flow/eco_route.tcl
}

# Nets that a retry rerouted must have wires again
foreach name [lsort -unique $eco_access_nets] {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] eq "NULL"} { error "ECO: net $name, routed again after DRT-1231, has no wire" }
}
set eco_nets [lsort -unique [concat $eco_nets $eco_access_nets]]

# The touched nets lose their wires and take guides from the incremental
# global route here; the detailed route runs in sessions of its own
# (eco/flow/detail_route.tcl) from the database written just before it. In
# run 15 the route in the repair round's session stopped on DRT-1231 at the
# scan-enable pin of a frozen flop whose net the router had ripped up, and the
# retry in the same session stayed at the 5,745 violations where the first
# attempt had stopped. The same route in a new session from the database
# written before it, with that net rerouted from the start, converged to 0
# violations.
# eco/flow/route.tcl calls eco_detailed_route_once for the route itself; here
# that writes the database (5_3_pre_detail.odb) and the nets to route
# (eco_route_nets.txt) to $out, and stops the script with the message below,
# which is caught. Needs $eco_nets, $eco_added (the cells that are not the
# frozen layout's), $out and an open incremental global route; used by
# eco/flow/repair_route.tcl and eco/flow/fix_route.tcl.
set eco_route_deferred "ECO: detailed route deferred to eco/flow/detail_route.tcl"
proc write_lines {path lines} {
  set file [open $path w]
  if {[llength $lines]} { puts $file [join $lines \n] }
  close $file
}
proc eco_detailed_route_once {args} {
  if {[info exists ::held_nets] && [llength $::held_nets]} {
    error "ECO: held nets stand on special stand-ins, which the database must not keep"
  }
  write_lines $::out/eco_route_nets.txt [lsort -unique $::eco_nets]
  write_db $::out/5_3_pre_detail.odb
  error $::eco_route_deferred
}
write_lines $out/eco_route_nets.txt {}
if {[llength $eco_nets]} {
  if {![catch {source eco/flow/route.tcl} message options]} {
    error "ECO: eco/flow/route.tcl ended without reaching the detailed route"
  }
  if {$message ne $eco_route_deferred} { error $message [dict get $options -errorinfo] }
} else {
  puts "ECO route: no touched nets"
  write_db $out/5_3_pre_detail.odb
}

# The repair round's detailed route, in a session of its own, from the
# database that eco/flow/repair_route.tcl wrote just before it
# (5_3_pre_detail.odb: the touched nets without wires, with the guides of the
# incremental global route) and the list of nets to route
# (eco_route_nets.txt). Writes 5_3_repair.odb and eco_nets.txt, the nets that
# both rounds rerouted.
#
# PIN ACCESS
# The router may rip up a frozen net in its way and then stop with DRT-1231
# at one of its pins ("Pin ... does not have access point"), as run 15's
# repair round did at u_dispatch/credit_count[45]_reg/SE. A retry in the same
# session did not recover (inferred, not traced). Here the session records
# the nets of the named pins in eco_route_retry.txt, one line per attempt,
# and fails; eco/eco.mk then starts a new session, which takes the
# database as it was before the route, destroys those nets' wires (their
# guides stay) and routes them with the others. After $eco_route_attempts
# attempts, or on any other error, the stage fails.
source flow/config/common.tcl
source flow/config/place.tcl
source flow/config/cts.tcl
source flow/config/route.tcl
source eco/flow/config.tcl
set out $::env(FLOW_BUILD)

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return [lsearch -all -inline -not -exact $lines {}]
}

read_db $out/5_3_pre_detail.odb
set_thread_count $threads
set block [ord::get_db_block]
set route_nets [read_lines $out/eco_route_nets.txt]
set retry_file $out/eco_route_retry.txt
set retries [expr {[file exists $retry_file] ? [read_lines $retry_file] : {}}]
set attempt [expr {[llength $retries] + 1}]

# NETS OF PINS WITHOUT ACCESS IN EARLIER ATTEMPTS
set access_nets [lsort -unique [concat {*}[lmap line $retries { lindex $line 1 }]]]
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO: net $name, named after DRT-1231, is not in the database" }
  if {[llength [$net getGuides]] == 0} { error "ECO: net $name, named after DRT-1231, has no guides" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO route, attempt $attempt: [llength $route_nets] nets to route, [llength $access_nets] more after DRT-1231 ($access_nets)"
set all_nets [lsort -unique [concat $route_nets $access_nets]]

# DETAILED ROUTE
# The command of flow/eco_route.tcl
if {[llength $route_nets]} {
  set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_route_layers
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $route_end_iteration -output_drc $out/5_3_eco_drc.rpt -verbose 1} message options]
  set log [utl::teeStringEnd]
  if {$failed} {
    set pins [lsort -unique [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] { set pin }]]
    if {$message ne "DRT-1231" || ![llength $pins]} { error $message [dict get $options -errorinfo] }
    if {$attempt >= $eco_route_attempts} {
      error "ECO: detailed route stopped on DRT-1231 in $attempt attempts, last at $pins"
    }
    set nets {}
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: DRT-1231 names pin $pin, which has no net in the database"
      }
      lappend nets [[$iterm getNet] getName]
    }
    set file [open $retry_file a]
    puts $file [list $pins [lsort -unique $nets]]
    close $file
    error "ECO route, attempt $attempt: DRT-1231 at $pins; the next attempt routes [lsort -unique $nets] again"
  }
  set violations [drt::detailed_route_num_drvs]
} else {
  puts "ECO route: no nets to route"
  set violations 0
}

# CHECKS
set unrouted {}
foreach name $all_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
puts [format "ECO route, attempt %d: %d nets routed, %d unrouted, %d violations" \
  $attempt [llength $all_nets] [llength $unrouted] $violations]
if {$violations > 0 || [llength $unrouted]} {
  error "ECO: detailed route left $violations violations and [llength $unrouted] unrouted nets ([lrange $unrouted 0 9])"
}

set file [open $out/eco_nets.txt w]
puts $file [join [lsort -unique [concat [read_lines $out/eco_patch_nets.txt] $all_nets]] \n]
close $file
write_db $out/5_3_repair.odb

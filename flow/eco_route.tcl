# Needs $eco_nets (names of the nets to reroute), $out and the route settings,
# with global_route -start_incremental run ahead of the edits.
source flow/eco_wires.tcl
set block [ord::get_db_block]
set eco_net_ids {}
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  dict set eco_net_ids [$net getId] 1
}

# WIRES OF THE TOUCHED NETS
set destroyed 0
foreach id [dict keys $eco_net_ids] {
  set wire [[odb::dbNet_getNet $block $id] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

# INCREMENTAL GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $out/5_3_eco_congestion.rpt
set unguided {}
foreach id [dict keys $eco_net_ids] {
  set net [odb::dbNet_getNet $block $id]
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "ECO: [llength $unguided] touched nets have no guides after the global route: [lrange $unguided 0 9]"
}

# OTHER NETS HELD
# The detailed router routes every net that has guides, and rips up any net
# in its way, which then needs guides and pin access of its own (DRT-1231).
# Every other net therefore loses its guides and its wire for the route, and
# its shapes stand on a special net of its own without pins, which the router
# keeps as it is. The net itself cannot be made special: the router then
# computes no pin access for its pins and crashes writing it back. One special
# net for all shapes made the route six times slower. Square shapes are split
# in two, to give every special shape a direction.
# Held shapes are not judged by every rule the router knows: run 09's ECO
# stage, two slew buffers routed so, left one M3 corner-spacing marker
# against a held wire in sign-off's drc, where the router had reported none.
# The route therefore holds nothing unless asked: the router may then rip up
# and reroute the wires next to the new ones, every one judged by its rules,
# and the report lists each net that changed.
if {![info exists eco_hold_other_nets]} { set eco_hold_other_nets 0 }
set tech [$block getTech]
set held_nets {}
set held_guides {}
foreach net [expr {$eco_hold_other_nets ? [$block getNets] : {}}] {
  if {[$net isSpecial] || [dict exists $eco_net_ids [$net getId]]} continue
  foreach guide [$net getGuides] {
    lappend held_guides [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isConnectedToTerm]]
    odb::dbGuide_destroy $guide
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set stand_in [odb::dbNet_create $block "eco_held_[$net getId]"]
  $stand_in setSpecial
  set special_wire [odb::dbSWire_create $stand_in ROUTED]
  foreach shape [wire_shapes $wire] {
    set rest [lassign $shape kind name]
    switch $kind {
      segment {
        lassign $rest x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$x2 - $x1 == $y2 - $y1} {
          set middle [expr {($x1 + $x2) / 2}]
          odb::dbSBox_create $special_wire $layer $x1 $y1 $middle $y2 NONE
          odb::dbSBox_create $special_wire $layer $middle $y1 $x2 $y2 NONE
        } else {
          odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
        }
      }
      tech_via { odb::dbSBox_create $special_wire [$tech findVia $name] {*}$rest NONE }
      via { odb::dbSBox_create $special_wire [$block findVia $name] {*}$rest NONE }
    }
  }
  $wire detach
  lappend held_nets [list $net $wire $stand_in]
}

# DETAILED ROUTE
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_route_layers
detailed_route -droute_end_iter $route_end_iteration -output_drc $out/5_3_eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# RELEASE
foreach held $held_nets {
  lassign $held net wire stand_in
  odb::dbNet_destroy $stand_in
  $wire attach $net
}
foreach held $held_guides {
  lassign $held net layer via_layer box congested to_term
  set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
  $guide setIsConnectedToTerm $to_term
}

set unrouted 0
foreach id [dict keys $eco_net_ids] {
  set net [odb::dbNet_getNet $block $id]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
puts [format "ECO route: %d nets rerouted (%d wires destroyed), %d unrouted, %d nets and %d guides held, %d violations" \
  [dict size $eco_net_ids] $destroyed $unrouted [llength $held_nets] [llength $held_guides] $violations]
if {$violations > 0 || $unrouted > 0} {
  error "ECO: detailed route left $violations violations and $unrouted unrouted nets"
}

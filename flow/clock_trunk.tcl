# The top of the clk tree, built by hand: a buffer at the port, a trunk to
# the middle of the strip and a balanced spine along its centre line. Needs
# $block and the config, and leaves the nets for the builder in $tree_nets.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set port_net [[$block findBTerm $clock_port] getNet]

# MACRO OUTLINES
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clear_of_macros {x y} {
  global macro_boxes clock_macro_clearance dbu
  set margin [expr {round($clock_macro_clearance * $dbu)}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} { return 0 }
  }
  return 1
}

# Nearest point clear of the macros, moving along x (into a channel) or
# along y (out of the macro row)
proc free_spot {x y} {
  global dbu
  if {[clear_of_macros $x $y]} { return [list $x $y] }
  set step [expr {$dbu / 2}]
  for {set offset $step} {$offset < 60 * $dbu} {incr offset $step} {
    foreach candidate [list [list [expr {$x - $offset}] $y] [list [expr {$x + $offset}] $y] \
                         [list $x [expr {$y + $offset}]] [list $x [expr {$y - $offset}]]] {
      if {[clear_of_macros {*}$candidate]} { return $candidate }
    }
  }
  return [list $x $y]
}

# A clock buffer at a free spot near (x, y), driven by $input, driving a new net
proc clock_buffer {name master x y input} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign [free_spot $x $y] fx fy
  $inst setLocation $fx $fy
  $inst setPlacementStatus PLACED
  return $net
}

# SINKS
set registers {}
set gates {}
set macro_pins {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macro_pins $inst $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
foreach iterm [concat $registers $gates [concat {*}[dict values $macro_pins]]] { $iterm disconnect }
puts [format "Clock sinks of %s: %d registers, %d clock gates, %d macros" $clock_port \
  [llength $registers] [llength $gates] [dict size $macro_pins]]

# PORT AND TRUNK
# The trunk runs straight from the port to the middle of the strip, with
# repeaters at most $clock_trunk_step apart.
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set start_x [expr {max([$port_box xMin], [$core xMin])}]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set feed [clock_buffer clock_port_buffer $clock_port_buffer $start_x $start_y $port_net]
set length [expr {abs($middle_x - $start_x) + abs($middle_y - $start_y)}]
set repeaters [expr {int(ceil(double($length) / ($clock_trunk_step * $dbu))) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set x [expr {round($start_x + $fraction * ($middle_x - $start_x))}]
  set y [expr {round($start_y + $fraction * ($middle_y - $start_y))}]
  set feed [clock_buffer clock_trunk_$index $clock_trunk_buffer $x $y $feed]
}

# SPINE
# Level 0 is the root in the middle. Each level splits every region of the
# level above into equal parts, by the fanout given for it, and puts a node
# at the centre of each part, driven by the node above. Every tap, the nodes
# of the last level, then sits at about the same wire length and depth from
# the port.
set width [expr {[$core xMax] - [$core xMin]}]
set spine [dict create 0 [list [clock_buffer clock_spine_0_0 $clock_spine_buffer $middle_x $middle_y $feed]]]
set count 1
set level 0
foreach fanout $clock_spine_fanouts {
  incr level
  set parents [dict get $spine [expr {$level - 1}]]
  set count [expr {$count * $fanout}]
  set master [expr {$level == [llength $clock_spine_fanouts] ? $clock_tap_buffer : $clock_spine_buffer}]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {round([$core xMin] + ($index + 0.5) * $width / $count)}]
    lappend nets [clock_buffer clock_spine_${level}_$index $master $x $middle_y [lindex $parents [expr {$index / $fanout}]]]
  }
  dict set spine $level $nets
}
set taps [dict get $spine $level]
set tap_feeds [dict get $spine [expr {$level - $clock_gate_lift}]]

# Index of the region that contains x, for a list of $count equal regions
proc region_of {x count} {
  global core
  set width [expr {[$core xMax] - [$core xMin]}]
  set index [expr {int(double($x - [$core xMin]) * $count / $width)}]
  return [expr {min(max($index, 0), $count - 1)}]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REGISTERS TO THEIR TAPS
foreach iterm $registers {
  lassign [iterm_location $iterm] x y
  $iterm connect [lindex $taps [region_of $x [llength $taps]]]
}

# CLOCK GATES
# A gate with the builder's tree below it is as deep as a tap with its tree,
# so the gate stands in for a tap. It takes its clock from the spine net that
# covers its region $clock_gate_lift level above the taps' own nets.
foreach iterm $gates {
  lassign [iterm_location $iterm] x y
  $iterm connect [lindex $tap_feeds [region_of $x [llength $tap_feeds]]]
}

# MACROS
# Each macro gets a buffer of its own beside its clock pins, fed at first
# from the same spine net as the gates of its region. flow/clock_balance.tcl
# moves it down into the region's tree.
dict for {inst pins} $macro_pins {
  lassign [iterm_location [lindex $pins 0]] x y
  set feed [lindex $tap_feeds [region_of $x [llength $tap_feeds]]]
  set net [clock_buffer [$inst getName]_clock_buffer $clock_macro_buffer $x $y $feed]
  foreach iterm $pins { $iterm connect $net }
}

set tree_nets [concat [lmap net $taps { $net getName }] \
  [lmap iterm $gates { [[[$iterm getInst] findITerm GCLK] getNet] getName }]]
foreach port $clock_ports {
  if {$port ne $clock_port} { lappend tree_nets [[[$block findBTerm $port] getNet] getName] }
}

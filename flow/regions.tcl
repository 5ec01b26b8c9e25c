# Density of each floorplan region: cell area over the free area of the
# region, by band (north of the macro row, the row itself, south of it).
proc region_density {block} {
  global regions
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row_bottom [$core yMax]
  set row_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
      set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
  }
  set bands [list south [$core yMin] $row_bottom row $row_bottom $row_top north $row_top [$core yMax]]

  set left [$core xMin]
  set boxes {}
  foreach {name share} $regions {
    set right [expr {$left + round($share * [$core dx])}]
    if {$name eq [lindex $regions end-1]} { set right [$core xMax] }
    foreach {band bottom top} $bands {
      dict set boxes "$name $band" [list $left $bottom $right $top]
    }
    set left $right
  }

  # Free area: the rows inside each box
  set free {}
  set used {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {key limits} $boxes {
      lassign $limits x0 y0 x1 y1
      set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {$dx > 0 && $dy > 0} { dict incr free $key [expr {wide($dx) * $dy}] }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {key limits} $boxes {
      lassign $limits x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        dict incr used $key [expr {wide([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }

  set result {}
  dict for {key limits} $boxes {
    set area [expr {[dict exists $free $key] ? [dict get $free $key] : 0}]
    set cells [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    dict set result $key [list [expr {double($area) / $dbu / $dbu}] [expr {double($cells) / $dbu / $dbu}]]
  }
  return $result
}

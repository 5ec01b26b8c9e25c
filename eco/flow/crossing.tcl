# Nets outside $eco_nets with an M1 or M2 wire or a via from those layers over
# one of the named cells. Needs flow/eco_wires.tcl.
proc nets_over_cells {block names} {
  set tech [$block getTech]
  set bin [expr {2 * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins "$bx $by" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set listed {}
  foreach name $::eco_nets {
    dict set listed $name 1
  }
  set via_layers {}
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
      set rest [lassign $shape kind name]
      if {$kind eq "segment"} {
        if {$name ni {M1 M2}} continue
        lassign $rest x0 y0 x1 y1
      } else {
        if {![dict exists $via_layers $name]} {
          set via [expr {$kind eq "tech_via" ? [$tech findVia $name] : [$block findVia $name]}]
          dict set via_layers $name [[$via getBottomLayer] getName]
        }
        if {[dict get $via_layers $name] ni {M1 M2}} continue
        lassign $rest x0 y0
        set x1 $x0
        set y1 $y0
      }
      if {[over_cell $bins $bin $x0 $y0 $x1 $y1]} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

proc over_cell {bins bin x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx $by"]} continue
      foreach box [dict get $bins "$bx $by"] {
        lassign $box cx0 cy0 cx1 cy1
        if {$x0 <= $cx1 && $cx0 <= $x1 && $y0 <= $cy1 && $cy0 <= $y1} { return 1 }
      }
    }
  }
  return 0
}

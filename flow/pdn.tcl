source flow/config/common.tcl
source flow/config/pdn.tcl
set out $::env(FLOW_BUILD)
read_db $out/2_3_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $cut_pitch $cut_pitch] -max_columns $stack_columns

# MACRO GRIDS
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [list $cut_pitch $cut_pitch] \
  -max_columns $macro_stack_columns

pdngen

# M8 STRAPS OVER THE RAILS
# pdngen keeps a stacked via clear of any M8 shape, even one of its own net,
# so M8 straps defined in the grid cut every stack from M9 to the rails. The
# straps are drawn here instead, after the stacks, one over each M2 rail of
# the same net, where they take in the stacks' own M8 landings. A piece
# shorter than the M9 pitch may miss every stack of its net and is left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[$block getTech] findLayer M8]
set half_width [expr {round($m8_width * $dbu / 2)}]
set clearance [expr {round($m8_macro_clearance * $dbu)}]
# pdngen's own M8 shapes, by net: via landings and minimum-area patches
set pdngen_m8 [dict create VDD {} VSS {}]
array set m8_straps {VDD {} VSS {}}
foreach net {VDD VSS} {
  foreach shape [[lindex [[$block findNet $net] getSWires] 0] getWires] {
    if {[$shape isVia]} {
      set via [$shape getBlockVia]
      if {$via eq "NULL"} { set via [$shape getTechVia] }
      lassign [$shape getViaXY] vx vy
      foreach vbox [$via getBoxes] {
        if {[$vbox getTechLayer] eq "NULL" || [[$vbox getTechLayer] getName] ne "M8"} continue
        dict lappend pdngen_m8 $net [list [expr {$vx + [$vbox xMin]}] [expr {$vy + [$vbox yMin]}] \
          [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}]]
      }
    } elseif {[[$shape getTechLayer] getName] eq "M8"} {
      dict lappend pdngen_m8 $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach rail [$swire getWires] {
    if {[$rail isVia] || [[$rail getTechLayer] getName] ne "M2"} continue
    set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    set y0 [expr {$y - $half_width}]
    set y1 [expr {$y + $half_width}]
    set pieces [list [list [$rail xMin] [$rail xMax]]]
    foreach macro $macros {
      set box [$macro getBBox]
      if {$y1 <= [$box yMin] - $clearance || $y0 >= [$box yMax] + $clearance} continue
      set left [expr {[$box xMin] - $clearance}]
      set right [expr {[$box xMax] + $clearance}]
      set cut {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$x0 < $left} { lappend cut [list $x0 [expr {min($x1, $left)}]] }
        if {$x1 > $right} { lappend cut [list [expr {max($x0, $right)}] $x1] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$x1 - $x0 >= round($m9_pitch * $dbu)} {
        lappend m8_straps($net) [list $x0 $y0 $x1 $y1]
        odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
      }
    }
  }
}

# M8 STRAPS OVER THE MACRO PINS
# A strap covers its pin and every M8 shape of its own net that pdngen left
# on it: the landings of the via stacks, and the minimum-area patches around
# them, which stand up to 31 nm past a pin's end. A strap that stopped short
# of one left a sliver under 40 nm (M8.L.1: run 07 at 7 nm, run 09 at the
# patches with a fixed overhang of 20 nm); one drawn longer than its shapes
# reached the other net's strap of an abutting macro (run 08).
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set half_width [expr {round([dict get $m8_macro_width [[$macro getMaster] getName]] * $dbu / 2)}]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [[$iterm getNet] getName]
    set swire [lindex [[$iterm getNet] getSWires] 0]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin [$mpin getGeometry] {
        if {[[$pin getTechLayer] getName] ne $macro_pin_layer} continue
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set y [expr {$orient in {MX R180} ? [$box yMax] - $y : [$box yMin] + $y}]
        set y0 [expr {$y - $half_width}]
        set y1 [expr {$y + $half_width}]
        set x0 [expr {$orient in {MY R180} ? [$box xMax] - [$pin xMax] : [$box xMin] + [$pin xMin]}]
        set x1 [expr {$x0 + [$pin xMax] - [$pin xMin]}]
        foreach shape [dict get $pdngen_m8 $net] {
          lassign $shape sx0 sy0 sx1 sy1
          if {$sx1 < $x0 || $sx0 > $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
          set x0 [expr {min($x0, $sx0)}]
          set x1 [expr {max($x1, $sx1)}]
        }
        lappend m8_straps($net) [list $x0 $y0 $x1 $y1]
        odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
      }
    }
  }
}

# M8 CHECKS
# Every M8 shape of pdngen's that meets a strap of its net lies inside one,
# and no strap comes nearer than the layer's spacing to the other net's M8.
# Shapes are looked up in tiles of 2 um.
set m8_spacing [$m8 getSpacing]
set tile [expr {2 * $dbu}]
proc tiles {box grow tile} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set i [expr {($x0 - $grow) / $tile}]} {$i <= ($x1 + $grow) / $tile} {incr i} {
    for {set j [expr {($y0 - $grow) / $tile}]} {$j <= ($y1 + $grow) / $tile} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}
foreach net {VDD VSS} {
  foreach kind {strap shape} list [list $m8_straps($net) [dict get $pdngen_m8 $net]] {
    foreach box $list {
      foreach key [tiles $box 0 $tile] { lappend m8_tiles($net,$kind,$key) $box }
    }
  }
}
proc near {net kind box grow tile} {
  upvar m8_tiles m8_tiles
  set found {}
  foreach key [tiles $box $grow $tile] {
    if {[info exists m8_tiles($net,$kind,$key)]} { lappend found {*}$m8_tiles($net,$kind,$key) }
  }
  return [lsort -unique $found]
}
set m8_faults 0
foreach net {VDD VSS} other {VSS VDD} {
  foreach shape [dict get $pdngen_m8 $net] {
    lassign $shape sx0 sy0 sx1 sy1
    set meets 0
    set inside 0
    foreach strap [near $net strap $shape 0 $tile] {
      lassign $strap x0 y0 x1 y1
      if {$sx1 < $x0 || $sx0 > $x1 || $sy1 < $y0 || $sy0 > $y1} continue
      set meets 1
      if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 >= $y0 && $sy1 <= $y1} { set inside 1; break }
    }
    if {$meets && !$inside} {
      incr m8_faults
      puts "M8 FAULT: $net shape $shape sticks out of its strap"
    }
  }
  foreach strap $m8_straps($net) {
    lassign $strap x0 y0 x1 y1
    foreach shape [concat [near $other shape $strap $m8_spacing $tile] [near $other strap $strap $m8_spacing $tile]] {
      lassign $shape sx0 sy0 sx1 sy1
      if {$sx1 <= $x0 - $m8_spacing || $sx0 >= $x1 + $m8_spacing ||
          $sy1 <= $y0 - $m8_spacing || $sy0 >= $y1 + $m8_spacing} continue
      incr m8_faults
      puts "M8 FAULT: $net strap $strap within $m8_spacing dbu of $other $shape"
    }
  }
}
if {$m8_faults > 0} {
  error "$m8_faults M8 faults in the grid"
}
puts "M8 check: [llength $m8_straps(VDD)] VDD and [llength $m8_straps(VSS)] VSS straps, no fault"

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/2_4_pdn.odb

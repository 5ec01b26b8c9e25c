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
        odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
      }
    }
  }
}

# M8 STRAPS OVER THE MACRO PINS
# A strap ends past the pin, so that the M8 landing of a stack at the pin's
# end lies inside it (run 07: a landing 7 nm past the strap left a sliver
# that broke M8.L.1).
set overhang [expr {round($m8_pin_overhang * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set orient [$macro getOrient]
  set half_width [expr {round([dict get $m8_macro_width [[$macro getMaster] getName]] * $dbu / 2)}]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set swire [lindex [[$iterm getNet] getSWires] 0]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin [$mpin getGeometry] {
        if {[[$pin getTechLayer] getName] ne $macro_pin_layer} continue
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set y [expr {$orient in {MX R180} ? [$box yMax] - $y : [$box yMin] + $y}]
        set x0 [expr {$orient in {MY R180} ? [$box xMax] - [$pin xMax] : [$box xMin] + [$pin xMin]}]
        set x1 [expr {$x0 + [$pin xMax] - [$pin xMin]}]
        set x0 [expr {$x0 - $overhang}]
        set x1 [expr {$x1 + $overhang}]
        odb::dbSBox_create $swire $m8 $x0 [expr {$y - $half_width}] $x1 [expr {$y + $half_width}] STRIPE
      }
    }
  }
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/2_4_pdn.odb

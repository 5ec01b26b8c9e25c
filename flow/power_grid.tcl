source flow/config/common.tcl
source flow/config/power.tcl
set out $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set stage_input $out/$stage.odb
source flow/load.tcl
if {[file exists $out/$stage.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $out/$stage.spef
  }
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SOURCE POINTS
# Each bump feeds its rail at points along every strap of that rail under
# its pad.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set half_pad [expr {round($bump_pad / 2 * $dbu)}]
set pitch [expr {round($bump_pitch * $dbu)}]
set step [expr {round($source_step * $dbu)}]
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
foreach share $bump_rows row {0 1} {
  set y [expr {[$die yMin] + round($share * [$die dy])}]
  for {set x [expr {[$die xMin] + $pitch / 4}]} {$x + $half_pad <= [$die xMax]} {incr x [expr {$pitch / 2}]} {
    set index [expr {($x - [$die xMin]) / ($pitch / 2)}]
    set net [expr {($index + $row) % 2 ? "VSS" : "VDD"}]
    dict incr bumps $net
    foreach box [strap_boxes $net $source_layer] {
      lassign $box x0 y0 x1 y1
      if {$x1 <= $x - $half_pad || $x0 >= $x + $half_pad} continue
      set strap_x [expr {($x0 + $x1) / 2}]
      for {set point [expr {$y - $half_pad + $step / 2}]} {$point < $y + $half_pad} {incr point $step} {
        if {$point < $y0 || $point > $y1} continue
        dict lappend sources $net [list $strap_x $point]
      }
    }
  }
}

# Lines for the sign-off configuration, and the same points for the solver
set toml [open $out/${stage}_power_sources.toml w]
puts $toml "# Written by flow/power_grid.tcl: the bump array of flow/config/power.tcl as points on the $source_layer straps"
puts $toml {[power]}
foreach net {VDD VSS} {
  set points [lmap point [dict get $sources $net] {
    format {["%s", %.3f, %.3f]} $source_layer [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
  }]
  puts $toml "sources.$net = \[[join $points {, }]\]"
  set file [open $out/${stage}_power_sources_$net.loc w]
  set volts [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  foreach point [dict get $sources $net] {
    puts $file [format "%.3f,%.3f,%.3f,%.3f" [expr {[lindex $point 0] / double($dbu)}] \
      [expr {[lindex $point 1] / double($dbu)}] $source_size $volts]
  }
  close $file
}
close $toml

# LOADS
# PSM adds the power set here to the macro's own power by its Liberty view,
# as sign-off adds macro_mw to its workload's figure for the macro.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    foreach corner $corners {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner $corner
    }
  }
}
foreach {layer resistance} $supply_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}

# STATIC DROP
set report [open $out/${stage}_power.rpt w]
puts $report "STAGE $stage, static drop"
dict for {net count} $bumps {
  puts $report [format "%s: %d bumps, %d source points on %s" $net $count [llength [dict get $sources $net]] $source_layer]
}
close $report
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  tee -file $out/${stage}_power.rpt -append [list analyze_power_grid -net $net -corner $setup_corner \
    -vsrc $out/${stage}_power_sources_$net.loc -voltage_file $out/${stage}_power_$net.voltage.csv \
    -error_file $out/${stage}_power_$net.errors]
}
report_power -scene $setup_corner >> $out/${stage}_power.rpt
puts "Report: $out/${stage}_power.rpt"

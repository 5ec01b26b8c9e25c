# Holds a placed database (or a DEF) and the flow's settings to the
# floorplan and scan targets. Exits 1 with one line per fault.
#   CHECK_INPUT   build/flow/3_2_place_detail.odb, or a .def
#   CHECK_CONFIG  folder of the flow settings (flow/config)
set input $::env(CHECK_INPUT)
set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config"}]
foreach name {common floorplan scan} {
  source $config/$name.tcl
}

# DATABASE
if {[file extension $input] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat [cell_lefs] [macro_lefs]] {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# OUTLINE AND UTILIZATION
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - $aspect_ratio) > 0.02 * $aspect_ratio} {
  fault [format "core is %s x %s um, %.2f:1 against %.1f:1" [um [$core dx]] [um [$core dy]] $ratio $aspect_ratio]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set used [expr {($cell_area + $macro_area) / $core_area}]
# Scan, taps and repair add to the start, so a placed block may stand up to
# utilization_growth above it, never below it.
if {[llength $cells] && ($used < $utilization - 0.01 || $used > $utilization + $utilization_growth)} {
  fault [format "utilization %.1f%% against a start of %.1f%% (growth allowed %.0f points)" \
    [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $utilization_growth}]]
}
puts [format "utilization %.1f%%, core %s x %s um, %d cells, %d macros" \
  [expr {100 * $used}] [um [$core dx]] [um [$core dy]] [llength $cells] [llength $macros]]

# MACROS: COUNT, LEGALITY, REGION
set expected 0
dict for {region spec} $macro_regions {
  set left [$core xMin]
  foreach {name share} $regions {
    set right [expr {$left + round($share * [$core dx])}]
    if {$name eq $region} break
    set left $right
  }
  set unit [dict get $spec unit]
  set members [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $unit/*]
  if {![llength $members]} {
    fault "no macro under $unit for the $region region"
  }
  foreach name $members {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < $left || [$box xMax] > $right} {
      fault "macro $name at x [um [$box xMin]] .. [um [$box xMax]] lies outside the $region region ([um $left] .. [um $right])"
    }
  }
}
set grid [[$block getDataBase] getTech]
set manufacturing [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    fault "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
    fault "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fault "macros $name and [$other getName] overlap"
    }
  }
}

# MACROS: PINS FACE A CHANNEL
# The signal pins' side is taken from the placed pin shapes. On that side
# the next macro must stand at least channel_min away.
set channel [expr {round($channel_min * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$centre - [$box xMin] < [$box xMax] - $centre} { incr west } else { incr east }
  }
  set side [expr {$west >= $east ? "west" : "east"}]
  set gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$second yMax] <= [$box yMin] || [$second yMin] >= [$box yMax]} continue
    if {$side eq "west" && [$second xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$second xMax])}]
    } elseif {$side eq "east" && [$second xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$second xMin] - [$box xMax])}]
    }
  }
  if {$gap < $channel} {
    fault "macro [$inst getName] ([$inst getOrient]) has its pins on the $side side, facing [um $gap] um, under the channel of $channel_min um"
  }
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      fault "row [$row getName] enters the $macro_halo um halo of [$inst getName]"
      break
    }
  }
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell_box xMax] &&
        [$cell_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell_box yMax]} {
      if {[incr intruders] <= 10} {
        fault "cell [$inst getName] stands within the halo of [$macro getName]"
      }
    }
  }
}

# PIN SIDES
set core_left [$core xMin]
foreach {name share} $regions {
  set region_span($name) [list $core_left [expr {$core_left + round($share * [$core dx])}]]
  set core_left [lindex $region_span($name) 1]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$expected ne ""} break
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set number [string range $layer 1 end]
      if {$number < [string range [lindex $signal_layers 0] 1 end] || $number > [string range [lindex $signal_layers 1] 1 end]} {
        fault "port $name is on $layer, outside the signal layers [join $signal_layers -]"
      }
      if {[$box yMax] >= [$die yMax]} { set side north
      } elseif {[$box yMin] <= [$die yMin]} { set side south
      } elseif {[$box xMin] <= [$die xMin]} { set side west
      } elseif {[$box xMax] >= [$die xMax]} { set side east
      } else { set side inside }
      if {$side ne $expected} {
        fault "port $name is on the $side edge, expected $expected"
      } elseif {$side in {north south}} {
        set span [dict get $pin_span $side]
        if {$span ne "core"} {
          lassign $region_span($span) low high
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$centre < $low || $centre > $high} {
            fault "port $name at x [um $centre] is not over the $span region"
          }
        }
      }
    }
  }
}

# ROUTING LAYERS
# Supplies: the M1 and M2 rails and the straps on the supply layers. Stacked
# vias cross the signal layers with small landing pads, and nothing else.
set supply_allowed [concat {M1 M2} $supply_layers]
set pad_limit [expr {round(0.5 * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_allowed && max([$box getDX], [$box getDY]) > $pad_limit} {
          fault "supply net [$net getName] has a [um [expr {max([$box getDX], [$box getDY])}]] um shape on $layer"
          break
        }
      }
    }
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set top [string range [lindex $signal_layers 1] 1 end]
      foreach shape [$wire getShapes] {
        if {![$shape isVia] && [string range [[$shape getTechLayer] getName] 1 end] > $top} {
          fault "signal net [$net getName] is routed above [lindex $signal_layers 1]"
          break
        }
      }
    }
  }
}

# SCAN
# Every flop is a scan flop with SE on scan_en (through buffers), or an
# asynchronous flop behind a scan mux whose select is scan_en.
proc traces_to_port {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set plain 0
set scan 0
set muxed 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
    if {![traces_to_port [[$inst findITerm SE] getNet] $scan_enable_port]} {
      fault "scan flop [$inst getName] has SE off $scan_enable_port"
    }
  } elseif {[lsearch -glob $scan_mux_flops [lindex [split $master _] 0]] >= 0} {
    set driver ""
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
      foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
    }
    if {$driver eq "" || ![string match $scan_mux_cell* [[$driver getMaster] getName]] ||
        ![traces_to_port [[$driver findITerm A1] getNet] $scan_enable_port]} {
      fault "asynchronous flop [$inst getName] has no scan mux on D"
    } else {
      incr muxed
    }
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    if {[incr plain] <= 10} {
      fault "flop [$inst getName] ($master) is not a scan flop"
    }
  }
}
puts "scan: $scan scan flops, $muxed asynchronous flops behind a scan mux, $plain plain flops"

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] fault(s) in $input"
  exit 1
}
puts "check_floorplan: $input meets the floorplan and scan targets"
exit 0

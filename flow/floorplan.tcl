source flow/config/common.tcl
source flow/config/floorplan.tcl
set out $::env(FLOW_BUILD)

# DESIGN
read_lef $tech_lef
foreach lef [concat [cell_lefs] [macro_lefs]] {
  read_lef $lef
}
read_verilog $out/1_synth.v
link_design $top

# OUTLINE
# The core holds the synthesized cells and the macros at the starting
# utilization, at 4:1, with the height a whole number of rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.270
set site_width 0.054
if {[file exists $frozen_outline]} {
  source $frozen_outline
  puts "Outline from $frozen_outline: core $core_width x $core_height um"
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
  set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
  set outline [open $out/outline.tcl w]
  puts $outline [format "set core_width %.3f" $core_width]
  puts $outline [format "set core_height %.3f" $core_height]
  close $outline
  puts [format "Outline from the synthesized area: core %.3f x %.3f um" $core_width $core_height]
}
puts [format "Cells %.1f um2, macros %.1f um2, starting utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

write_db $out/2_1_floorplan.odb

source flow/config/common.tcl
source flow/config/route.tcl
set input $::env(VIEWS_INPUT)
set out $::env(VIEWS_OUT)
set view $::env(VIEW)
file mkdir $out

# One session a view, and for Liberty one corner a session, so that a fast view never takes
# the slow corner's delays.
if {$view eq "lef"} {
  foreach lef [concat [list $tech_lef] [cell_lefs] [macro_lefs]] { read_lef $lef }
  read_db $input/6_final.odb
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  exit
}

if {[string match sdc_* $view]} {
  set mode [string range $view 4 end]
  define_corners ss
  foreach lib [concat [cell_libs ss] [macro_libs]] { read_liberty -corner ss $lib }
  read_db $input/6_final.odb
  set ::clock_tree_built 1
  read_sdc constraints/${top}_$mode.sdc
  write_sdc -no_timestamp $out/${top}_$mode.sdc
  exit
}

# LIBERTY OF ONE CORNER
set corner $view
define_corners $corner
foreach lib [concat [cell_libs $corner] [macro_libs]] {
  read_liberty -corner $corner $lib
}
read_db $input/6_final.odb
set ::clock_tree_built 1
set ::views_without_driver 1
read_sdc constraints/${top}_func.sdc
set_propagated_clock [all_clocks]
read_spef $input/6_final.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 1 > $out/${top}_$corner.rpt

source flow/config/common.tcl
source flow/config/route.tcl
source flow/eco_wires.tcl
set out $::env(FLOW_BUILD)
set stage_input $out/5_3_eco.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set block [ord::get_db_block]

# WIRES AGAINST THE ROUTED DATABASE
# The routed database is read into a database of its own, for its listing.
write_wire_listing $block $out/5_3_eco_wires.txt
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $out/5_2_route.odb
write_wire_listing [[$routed_db getChip] getBlock] $out/5_2_route_wires.txt
odb::dbDatabase_destroy $routed_db
set changed [compare_wire_listings $out/5_2_route_wires.txt $out/5_3_eco_wires.txt $out/5_3_eco_nets.txt]
set stand_ins 0
foreach net [$block getNets] {
  if {[string match eco_held_* [$net getName]]} {
    puts "FAIL stand-in net [$net getName] is left in the database"
    incr stand_ins
  }
}
set file [open $out/5_3_eco_changed_nets.txt w]
puts -nonewline $file [join $changed \n]
close $file

# DESIGN RULES
# The detailed router's markers from the ECO route. Its own checker over the
# whole die took over 35 GB here, so it is not run again.
# The router runs only when the ECO touched a net; with an empty net list no
# report is written and there is nothing to count. A listed net without the
# report fails.
set file [open $out/5_3_eco_nets.txt]
set listed [llength [regexp -all -inline -line {^\S+$} [read $file]]]
close $file
if {[file exists $out/5_3_eco_drc.rpt]} {
  set file [open $out/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
} elseif {$listed == 0} {
  puts "ECO route: not run (no touched nets), no markers to count"
  set markers 0
} else {
  puts "FAIL no marker report $out/5_3_eco_drc.rpt for $listed touched nets"
  exit 1
}

# EXTRACTED TIMING
# A session of its own: nothing is written after extraction.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/5_3_eco_after.spef
foreach corner $corners {
  read_spef -corner $corner $out/5_3_eco_after.spef
}
puts [format "ECO result, extracted: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
# A route that held the other nets must leave them as they were. One that
# did not may move neighbours and clock wires, whose timing the extraction
# above and sign-off judge, so they are listed and counted only.
if {![info exists eco_hold_other_nets]} { set eco_hold_other_nets 0 }
puts "ECO check: [llength $changed] nets changed outside the list, $markers design-rule markers"
if {$markers || $stand_ins || ($eco_hold_other_nets && [llength $changed])} { exit 1 }

source flow/config/common.tcl
source flow/config/route.tcl
set out $::env(FLOW_BUILD)
set stage_input $out/5_4_fill.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $out/6_final.v

# PARASITICS
# The kit gives M8 and M9 no resistance. The extraction rules' values are set
# so that the straps count.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/6_final.spef
set spef_file $out/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $spef_file
}

set stage 6_final
set parasitics extracted
source flow/report.tcl

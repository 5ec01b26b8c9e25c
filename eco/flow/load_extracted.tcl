# Loads a routed ECO database ($stage_input) with its extraction ($stage_spef)
# at every corner, the functional constraints and propagated clocks; M8 and M9
# take the extraction rules' resistance, which the platform leaves out. Used
# by eco/flow/vt_swap.tcl and eco/flow/fix_route.tcl; needs common.tcl and $out.
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $corners {
  read_spef -corner $corner $stage_spef
}

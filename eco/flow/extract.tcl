source flow/config/common.tcl
source flow/config/route.tcl
set out $::env(FLOW_BUILD)
# The routed patch (5_3_patch), or the repaired route (5_3_repair)
set stage $::env(ECO_EXTRACT_STAGE)
set stage_input $out/$stage.odb
source flow/load.tcl

# PARASITICS
# Written for the repair round and the Vt swaps, which read them afresh
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$stage.spef

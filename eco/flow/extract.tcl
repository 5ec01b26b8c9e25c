source flow/config/common.tcl
source flow/config/route.tcl
set out $::env(FLOW_BUILD)
set stage_input $out/5_3_patch.odb
source flow/load.tcl

# PARASITICS
# Written for the repair round, which reads the routed patch afresh
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/5_3_patch.spef

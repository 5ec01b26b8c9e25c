set out $::env(FLOW_BUILD)
set stage $::env(STAGE)
read_db $out/$stage.odb
source flow/config/common.tcl
source flow/report.tcl

source flow/config/common.tcl
source flow/config/taps.tcl
set out $::env(FLOW_BUILD)
read_db $out/2_4_pdn.odb

# TAPS AND END CAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
global_connect

# CHECKS
# The grid is checked here with every fixed cell in place. After global
# placement the cells stand off the rails, so only their connections to the
# supply nets are checked there.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/2_5_taps.odb

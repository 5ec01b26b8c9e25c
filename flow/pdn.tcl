source flow/config/common.tcl
source flow/config/pdn.tcl
set out $::env(FLOW_BUILD)
read_db $out/2_3_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $cut_pitch $cut_pitch] -max_columns $stack_columns

# MACRO GRIDS
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid macros -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset $m8_offset
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [list $cut_pitch $cut_pitch] -max_columns $stack_columns
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch [list $cut_pitch $cut_pitch]

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/2_4_pdn.odb

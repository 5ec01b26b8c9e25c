source flow/config/common.tcl
set out $::env(FLOW_BUILD)
read_db $out/5_2_route.odb

# SWAPS
set block [ord::get_db_block]
proc swap {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "ECO: no instance $name" }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
source $out/5_3_eco_swaps.tcl

write_db $out/5_3_eco.odb

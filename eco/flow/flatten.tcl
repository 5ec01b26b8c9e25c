yosys -import
source flow/config/common.tcl
set netlist $::env(ECO_NETLIST)
set libraries [concat [cell_libs ss] [macro_libs]]

foreach lib $libraries {
  read_liberty -lib $lib
}
read_verilog -noblackbox $netlist
hierarchy -check -top $top
setattr -mod -unset keep_hierarchy *
flatten -noscopeinfo
opt_clean
write_json [file rootname $netlist].json

set file [open [file rootname $netlist]_liberty.txt w]
puts $file [join $libraries \n]
close $file

# DRIVERS AND LOADS
# Timing views are written without the driver, since the top's own cells drive the ports and
# a driver here would be counted twice in every arc.
if {![info exists ::views_without_driver]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their instances carry 10%.
foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# Budgets count from the mean clock arrival at the registers once the tree is built.
# An interface without a budget in the mode has no port delays.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# INTAKE (clk, north)
if {[info exists budget(intake)]} {
  set_input_delay {*}$clk_reference -max $budget(intake) [get_ports {cmd_valid cmd_data[*]}]
  set_input_delay {*}$clk_reference -min 0 [get_ports {cmd_valid cmd_data[*]}]
  set_output_delay {*}$clk_reference -max $budget(intake) [get_ports cmd_ready]
  set_output_delay {*}$clk_reference -min 0 [get_ports cmd_ready]
}

# MISS WARNING (clk, north)
if {[info exists budget(miss)]} {
  set_input_delay {*}$clk_reference -max $budget(miss) [get_ports miss_ready]
  set_input_delay {*}$clk_reference -min 0 [get_ports miss_ready]
  set_output_delay {*}$clk_reference -max $budget(miss) [get_ports {miss_valid miss_data[*]}]
  set_output_delay {*}$clk_reference -min 0 [get_ports {miss_valid miss_data[*]}]
}

# DISPATCH (clk, south)
if {[info exists budget(dispatch)]} {
  set_input_delay {*}$clk_reference -max $budget(dispatch) [get_ports disp_ready]
  set_input_delay {*}$clk_reference -min 0 [get_ports disp_ready]
  set_output_delay {*}$clk_reference -max $budget(dispatch) [get_ports {disp_valid disp_data[*]}]
  set_output_delay {*}$clk_reference -min 0 [get_ports {disp_valid disp_data[*]}]
}

# CREDITS (clk, south)
if {[info exists budget(credits)]} {
  set_input_delay {*}$clk_reference -max $budget(credits) [get_ports {credit_return[*]}]
  set_input_delay {*}$clk_reference -min 0 [get_ports {credit_return[*]}]
}

# COMPLETION (clk, south)
if {[info exists budget(completion)]} {
  set_input_delay {*}$clk_reference -max $budget(completion) [get_ports {cpl_valid cpl_data[*]}]
  set_input_delay {*}$clk_reference -min 0 [get_ports {cpl_valid cpl_data[*]}]
  set_output_delay {*}$clk_reference -max $budget(completion) [get_ports cpl_ready]
  set_output_delay {*}$clk_reference -min 0 [get_ports cpl_ready]
}

# AHB-LITE (hclk, west)
if {[info exists budget(ahb)]} {
  set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
  set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
  set_input_delay {*}$hclk_reference -max $budget(ahb) $ahb_inputs
  set_input_delay {*}$hclk_reference -min 0 $ahb_inputs
  set_output_delay {*}$hclk_reference -max $budget(ahb) $ahb_outputs
  set_output_delay {*}$hclk_reference -min 0 $ahb_outputs
}

# SCAN (west)
# Chain 6 holds the hclk flops and shifts on hclk. The others shift on clk.
if {[info exists budget(scan)]} {
  set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
  set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
    scan_out[15]}]
  set_input_delay {*}$clk_reference -max $budget(scan) $clk_scan_in
  set_input_delay {*}$clk_reference -min 0 $clk_scan_in
  set_output_delay {*}$clk_reference -max $budget(scan) $clk_scan_out
  set_output_delay {*}$clk_reference -min 0 $clk_scan_out
  set_input_delay {*}$hclk_reference -max $budget(scan) [get_ports {scan_in[6]}]
  set_input_delay {*}$hclk_reference -min 0 [get_ports {scan_in[6]}]
  set_output_delay {*}$hclk_reference -max $budget(scan) [get_ports {scan_out[6]}]
  set_output_delay {*}$hclk_reference -min 0 [get_ports {scan_out[6]}]
}

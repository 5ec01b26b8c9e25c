source flow/config/common.tcl
source flow/config/place.tcl
source flow/config/cts.tcl
set out $::env(FLOW_BUILD)
set stage_input $out/4_1_cts.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]

# SHIFT PATHS
# scan_en stays free, so that the chains' shift paths get hold repair. The
# enable changes only between shifts, with cycles to settle, so its own paths
# are left to the shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# SETUP, THEN HOLD
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
  -max_utilization $max_utilization
set_dont_use [get_lib_cells $hold_cells]

# LEGALIZATION
set_placement_padding -global -left $place_pad -right $place_pad
# No optimize_mirroring here: after this stage's repairs it flipped 2 of 24,708 cells
# differently from one run to the next on the same input, at 1 thread and at 12, and the
# layouts parted from there on. Without it the stage repeats exactly, for 1.2% more HPWL.
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out/4_2_repair.odb
set stage 4_2_repair
set flow_constraints "scan_en free"
source flow/report.tcl

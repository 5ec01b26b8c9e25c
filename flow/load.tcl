# Loads a stage's database with both corners, the functional constraints and
# the kit's wire model. Needs common.tcl and $out.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] [macro_libs]] {
    read_liberty -corner $corner $lib
  }
}
read_db $stage_input
read_sdc constraints/eudora_sch_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads

proc add_skew_allowance {setup hold} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [dict get $::sdc_uncertainty $name] base_setup base_hold
    set_clock_uncertainty -setup [expr {$base_setup + $setup}] $clock
    set_clock_uncertainty -hold [expr {$base_hold + $hold}] $clock
  }
}

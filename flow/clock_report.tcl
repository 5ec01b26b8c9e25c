source flow/config/common.tcl
source flow/config/cts.tcl
set out $::env(FLOW_BUILD)
set stage $::env(STAGE)
set stage_input $out/$stage.odb
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/eudora_sch_func.sdc
set_propagated_clock [all_clocks]
if {[file exists $out/$stage.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $out/$stage.spef
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

set report $out/${stage}_clock.rpt
set file [open $report w]
puts $file "STAGE $stage ($parasitics parasitics)"

# PORT REGISTERS
# The registers that capture from an input port or launch to an output port,
# with their clock latency at one corner: {clock {register seconds}}.
proc port_registers {corner} {
  set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_*]
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_full_name $port }] scan_*]
  set found {}
  foreach end [find_timing_paths -from [get_ports $inputs] -corner $corner -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_check] || [$end is_path_delay]} continue
    set register [get_full_name [get_cells -of_objects [[$end vertex] pin]]]
    dict set found [get_name [$end target_clk]] $register [$end target_clk_delay]
  }
  set launching {}
  foreach end [find_timing_paths -to [get_ports $outputs] -corner $corner -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_output_delay]} continue
    set start [[$end path] start_path]
    if {$start eq "NULL" || $start eq ""} continue
    if {[string first / [get_full_name [$start pin]]] < 0} continue
    dict set launching [get_full_name [get_cells -of_objects [$start pin]]] 1
  }

  # A launching register's latency is read where it captures, at its D pin.
  set data_pins [lmap register [dict keys $launching] { get_pins -quiet $register/D }]
  foreach end [find_timing_paths -to [get_pins $data_pins] -corner $corner -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set register [get_full_name [get_cells -of_objects [[$end vertex] pin]]]
    dict set found [get_name [$end target_clk]] $register [$end target_clk_delay]
  }
  return $found
}

proc ps {seconds} { expr {$seconds * 1e12} }

puts $file "\nPORT REGISTERS (latency against the mean of their clock)"
puts $file [format "%-6s %-6s %10s %10s %10s %10s %9s" clock corner registers mean_ps min_ps max_ps spread_ps]
set worst_spread 0.0
foreach corner $corners {
  dict for {clock registers} [port_registers $corner] {
    set values [lmap {name value} $registers { ps $value }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set spread [expr {max($high - $mean, $mean - $low)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    puts $file [format "%-6s %-6s %10d %10.1f %10.1f %10.1f %9.1f" $clock $corner [llength $values] $mean $low $high $spread]
  }
}

# INSERTION DELAY
# The clock pins of each clock, read at the checks they clock. A setup check
# takes its capture clock early and a hold check late, so the earliest pin
# comes from the setup checks and the latest from the hold checks. The
# macros are no registers to the timer, so their inputs are added.
puts $file "\nINSERTION DELAY"
set macro_inputs [get_pins -of_objects [get_cells -filter "is_macro"] -filter "direction == input"]
set worst_insertion 0.0
proc capture_latencies {ends corner clock side} {
  set latencies {}
  foreach end [find_timing_paths -to $ends -corner $corner -path_delay $side \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_check] || [$end is_path_delay]} continue
    if {[get_name [$end target_clk]] ne [get_name $clock]} continue
    lappend latencies [ps [$end target_clk_delay]]
  }
  return $latencies
}
foreach corner $corners {
  foreach clock [all_clocks] {
    set ends [concat [all_registers -clock [get_name $clock] -data_pins] $macro_inputs]
    set early [capture_latencies $ends $corner $clock max]
    set late [capture_latencies $ends $corner $clock min]
    if {![llength $early] || ![llength $late]} {
      error "no checks clocked by [get_name $clock] at $corner"
    }
    set earliest [tcl::mathfunc::min {*}$early]
    set latest [tcl::mathfunc::max {*}$late]
    set worst_insertion [expr {max($worst_insertion, $latest)}]
    puts $file [format "%-6s %-6s earliest %8.1f ps  latest %8.1f ps" [get_name $clock] $corner $earliest $latest]
  }
}

puts $file "\nSUMMARY"
puts $file [format "insertion_ps         %10.1f   (limit %d)" $worst_insertion $insertion_limit]
puts $file [format "port_spread_ps       %10.1f   (limit %d)" $worst_spread $port_spread_limit]
close $file

foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1 >> $report
}
report_clock_skew -digits 1 >> $report
puts "Report: $report"

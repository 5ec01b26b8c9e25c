# Fails on an unconstrained endpoint, an illegal macro or a supply pin on no
# net in a placed database (the grid itself is checked by the taps stage). A constraint that matches nothing is caught
# from this session's log by flow.mk, since OpenSTA only warns of it.
source flow/config/common.tcl
source flow/config/place.tcl
set out $::env(FLOW_BUILD)
set stage_input $::env(CHECK_INPUT)
source flow/load.tcl
set block [ord::get_db_block]
set faults 0

# CONSTRAINTS
# In shift, scan_en holds every clock gate's SE at 1, and OpenSTA then passes
# no clock edge through the gate, which leaves the gated registers and all
# they drive untimed (a tool limit; sign-off times them). The shift check
# therefore leaves scan_en free, arriving at the clock edge, and reads the
# shift SDC whole otherwise.
foreach mode {func shift} {
  read_sdc constraints/eudora_sch_$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock clk [get_ports scan_en]
  }
  set report $out/ci_check_setup_$mode.rpt
  check_setup -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts "FAIL check_setup in $mode mode, see $report:"
    puts [join [lrange [split $text \n] 0 9] \n]
    incr faults
  }
}

# MACROS
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set tech [[$block getDataBase] getTech]
set step [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      [$box xMin] % $step || [$box yMin] % $step} {
    puts "FAIL macro [$inst getName] is unplaced, outside the core or off the grid"
    incr faults
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      puts "FAIL macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr faults
    }
  }
}

if {$faults} {
  puts "ci_checks: $faults fault(s)"
  exit 1
}
puts "ci_checks: constraints complete, macros legal, supplies connected"

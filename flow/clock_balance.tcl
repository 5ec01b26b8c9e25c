# Balances the branches below the spine at SS. Needs the session of
# flow/clock_trunk.tcl, with the tree built and timed.

# Sinks below a net: clock pins of registers and macros, through buffers
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set values [lmap pin $pins { get_property $pin arrival_max_rise }]
  set values [lsearch -all -inline -not $values {}]
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc output_arrival {inst} {
  get_property [get_pins [$inst getName]/Y] arrival_max_rise
}

# One pad buffer a round at the root of each branch that is early by more
# than half a pad, for at most $clock_pad_rounds rounds
proc pad_branches {branches target} {
  global clock_pad_rounds clock_pad_delay clock_pad_buffer pad_count
  set arrivals [dict map {root sinks} $branches { mean_arrival $sinks }]
  for {set round 0} {$round < $clock_pad_rounds} {incr round} {
    set padded 0
    dict for {root sinks} $branches {
      set arrival [dict get $arrivals $root]
      if {$arrival eq "" || $target - $arrival < $clock_pad_delay / 2.0} continue
      set box [[$root getInst] getBBox]
      set feed [$root getNet]
      $root disconnect
      $root connect [clock_buffer clock_pad_$pad_count $clock_pad_buffer [$box xMin] [$box yMin] $feed]
      incr pad_count
      incr padded
    }
    if {$padded == 0} break
    estimate_parasitics -placement
    set arrivals [dict map {root sinks} $branches { mean_arrival $sinks }]
  }
  dict for {root sinks} $branches {
    puts [format "  %-60s %4d sinks, mean arrival %6.1f ps" [[$root getInst] getName] [llength $sinks] [dict get $arrivals $root]]
  }
}

# REGISTER BRANCHES
# The builder balances each of its trees on its own only. Each tap and each
# gate is a branch, keyed by the input pin of its root, and an early branch
# gets delay buffers at that pin until its mean arrival is within half a
# buffer of the latest branch.
set branches {}
foreach net $taps {
  set root [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
  dict set branches [$root findITerm A] [clock_sinks $net]
}
foreach iterm $gates {
  dict set branches $iterm [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
}
set target [tcl::mathfunc::max {*}[lsearch -all -inline -not [dict values [dict map {root sinks} $branches { mean_arrival $sinks }]] {}]]
puts [format "Clock branches: %d taps and gates, latest mean arrival %.1f ps" [dict size $branches] $target]
set pad_count 0
pad_branches $branches $target

# MACRO FEEDS
# Each macro buffer moves to the latest buffered clock net within
# $clock_macro_reach of it that still lets its pins arrive no later than the
# registers. Padding makes up the rest, after the register branches, since
# a macro may hang inside a tap's tree. Nets that clock macros are no feeds,
# because two macro buffers could otherwise feed each other.
set feeds {}
set pending [list $port_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
        [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[llength [lmap load [$net getITerms] { expr {[[[$load getInst] getMaster] isBlock] ? 1 : [continue]} }]]} continue
    lassign [iterm_location $iterm] x y
    lappend feeds [list $net $x $y [output_arrival $inst]]
  }
}
set reach [expr {$clock_macro_reach * $dbu}]
set macro_branches {}
dict for {inst pins} $macro_pins {
  set buffer [$block findInst [$inst getName]_clock_buffer]
  set input [$buffer findITerm A]
  lassign [iterm_location $input] x y
  set delay [expr {[mean_arrival [clock_sinks [[$buffer findITerm Y] getNet]]] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  set latest [expr {$target - $delay}]
  set best ""
  foreach feed $feeds {
    lassign $feed net fx fy arrival
    if {$net eq [[$buffer findITerm Y] getNet] || $arrival eq "" || $arrival > $latest} continue
    if {abs($fx - $x) + abs($fy - $y) > $reach} continue
    if {$best eq "" || $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best ne "" && $best ne [$input getNet]} {
    $input disconnect
    $input connect $best
  }
  dict set macro_branches $input [clock_sinks [[$buffer findITerm Y] getNet]]
}
estimate_parasitics -placement
puts "Clock branches: [dict size $macro_branches] macros"
pad_branches $macro_branches $target
puts "Clock pad buffers: $pad_count"

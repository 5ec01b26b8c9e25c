# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# TEST CONTROLS
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the resets inactive and the clock-gate bypasses on.
set_case_analysis 1 [get_ports scan_mode]

# PORT BUDGETS
# Only the scan ports have a shift budget in the specification. The functional ports get one
# of a quarter period too, so that no endpoint goes untimed in this mode.
array set budget {
  intake     2500
  miss       2500
  dispatch   2500
  credits    2500
  completion 2500
  ahb        2500
  scan       2500
}
source [file join [file dirname [info script]] eudora_sch_ports.sdc]

# RESETS
# rst_n and hresetn are asynchronous. They reach the clear pins of their reset synchronizers
# and the first stage of the synchronizer that reports each reset to the other domain.
# Each arrives at the clock edge of its own domain, and the assertion path keeps a bound of
# one shift period with no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# CLOCK CROSSINGS
# clk and hclk stay asynchronous in shift, so no chain crosses between them. The functional
# crossings keep a bound of one shift period and no hold check, as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# TEST CONTROLS
# Functional mode holds scan shift off, which also keeps the clock gates under their own enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode leaves the reset and clock-gate test bypasses off.
set_case_analysis 0 [get_ports scan_mode]

# PORT BUDGETS
array set budget {
  intake     500
  miss       500
  dispatch   560
  credits    560
  completion 625
  ahb        1250
  scan       500
}
source [file join [file dirname [info script]] eudora_sch_ports.sdc]

# RESETS
# rst_n and hresetn are asynchronous. They reach the clear pins of their reset synchronizers
# and the first stage of the synchronizer that reports each reset to the other domain.
# Each arrives at the clock edge of its own domain, and the assertion path keeps a bound of
# one period of the domain's clock with no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every crossing is a request/acknowledge toggle through a
# two-flop synchronizer, with the data held stable until the synchronized toggle is seen.
# The data path is bounded by one period of the receiving clock, and its hold check is dropped.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

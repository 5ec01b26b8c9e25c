# OUTLINE AT RTL FREEZE
# Cells 6,390.4 um2 and macros 9,129.1 um2 of the frozen netlist at 52%
# starting utilization and 4:1 give this core. The die adds the core margin.
set core_width 345.600
set core_height 86.400

# CLOCK ALLOWANCE
# Clocks are ideal until the tree is built. The flow adds this to the SDC's
# uncertainty for skew, so that repair leaves room for the tree. Reports
# give slack with and without it.
set skew_allowance_setup 20            ;# ps
set skew_allowance_hold 10             ;# ps
set sdc_uncertainty {clk {30 8} hclk {75 8}}   ;# setup and hold, as in the functional SDC

# GLOBAL PLACEMENT
set place_density 0.55                 ;# no region above about 60%
set place_pad 1                        ;# sites left and right of each cell
set place_effort full                  ;# ci: fewer timing-driven passes

# REPAIR
set setup_margin 0                     ;# ps
set max_utilization 70                 ;# % of the free area, for repair_design
set slvt_limit 0.32                    ;# share of the cells

# OUTLINE
# The core is sized from the synthesized area until the outline is fixed.
# Once flow/config/outline.tcl exists, it wins.
set utilization 0.52                   ;# cells and macros over the core
set utilization_growth 0.15            ;# scan, taps and repair, at most
set aspect_ratio 4.0                   ;# width over height
set core_margin 2.16                   ;# die edge to core, um (8 rows)
set frozen_outline flow/config/outline.tcl

# REGIONS
# Shares of the core width, west to east.
set regions {control 0.09 predictor 0.24 store 0.45 heap 0.22}
set band_height 20                     ;# um of logic north and south of the macro row, nominal

# MACRO ROW
# Macros of a region are taken in this order of master, then by name, and
# consecutive ones form mirrored pairs that share one pin channel.
set macro_regions {
  predictor {unit u_predictor order {fakeram_256x64 fakeregfile_128x64}}
  store     {unit u_cmd_store order {fakeram_256x64}}
  heap      {unit u_heap      order {fakeregfile_64x64 fakeregfile_128x64}}
}
set macro_halo 1.08                    ;# um around each macro, rows cut
set row_min_width 3.6                  ;# um, shorter row pieces are dropped (see the M9 pitch)
set channel_min 3.0                    ;# um, a pin channel at least
set channel_max 8.0                    ;# um, a pin channel at most
set back_gap 0.0                       ;# um between the backs of two pairs
set channel_blockage soft              ;# pin channels: buffers only

# PINS
# Patterns are matched in this order, and the first side that matches wins.
set pin_sides {
  north {cmd_* miss_*}
  south {disp_* credit_return* cpl_*}
  west  {h* clk rst_n scan_*}
}
set pin_span {north predictor south predictor west core}
set pin_layers {north M5 south M5 west M4}
set pin_depth 0.3                      ;# um, pin length into the die
set signal_layers {M1 M7}
set supply_layers {M8 M9}

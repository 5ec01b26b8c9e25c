# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# VT FLAVOURS
# The first flavour gives flops, clock gates, ties and buffers. SLVT is
# only for the resizer and stays under a third of the cells.
set vt_flavours {L SL}
set vt_names {L LVT SL SLVT}

# CORNERS
set corners {ss ff}
set corner_letter {ss SS ff FF tt TT}
set setup_corner ss
set hold_corner ff

# MACROS
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_derate 0.10                  ;# typical-only views

# CELLS
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDFL* ICG*}

# DESIGN
set top eudora_sch
set clock_ports {clk hclk}
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

proc cell_libs {corner} {
  global lib_dir vt_flavours vt_names corner_letter
  set letter [dict get $corner_letter $corner]
  set files {}
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${letter}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${letter}_nldm_220123.lib
  }
  return $files
}

proc macro_libs {} {
  global lib_dir macro_masters
  lmap master $macro_masters { string cat $lib_dir/$master.lib }
}

proc cell_lefs {} {
  global platform_dir vt_flavours
  lmap flavour $vt_flavours { string cat $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
}

proc macro_lefs {} {
  global platform_dir macro_masters
  lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }
}

yosys -import
source flow/config/common.tcl
source flow/config/synth.tcl
set out $::env(FLOW_BUILD)
set vt_flavours $synth_flavours

# LIBRARIES
set liberty_args {}
foreach lib [cell_libs ss] {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
foreach lib [macro_libs] {
  read_liberty -lib $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# FRONT END
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $top

# UNITS
# Every module instantiated by the top keeps its hierarchy, so that cell
# names carry their unit and the count per unit needs no second run.
select -set units $top/t:* %M A:blackbox %d
setattr -mod -set keep_hierarchy 1 @units
select -clear

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc -extra-map $extra_map -run :fine
synth -top $top -flatten -noabc -extra-map $extra_map -run fine:check
opt -purge

# FLOPS
# Flop cells are named after the register they hold.
yosys rename -wire -suffix _reg t:\$_*FF*
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# LOGIC
abc -D $synth_period {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# REPORTS
tee -o $out/1_synth_check.rpt check
tee -o $out/1_synth_stat.rpt stat {*}$liberty_args
check -assert -mapped

write_verilog -noexpr -nohex -nodec $out/1_synth.v

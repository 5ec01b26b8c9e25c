# The frozen flow's synthesis, with the arrays below kept word-wide. Yosys
# merged their read ports into wide words in the patched netlist and not in
# the frozen one, which renamed their flops (record_key became two 176-bit
# words). Every other array is merged or not as synth decides.
set eco_word_arrays {u_lists.record_key u_lists.record_index u_miss_queue.data}

set frozen_step {synth -top $top -flatten -noabc -extra-map $extra_map -run :fine}
set eco_steps {
synth -top $top -flatten -noabc -extra-map $extra_map -run :coarse
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
foreach name $eco_word_arrays {
  yosys select -assert-min 1 m:$name
  memory -nomap -nowiden m:$name
}
memory -nomap
opt_clean
}
# Flops that no wire names keep Yosys's numbers, which can equal a frozen
# gate's name in the layout, so they are named apart.
set frozen_flop_step {yosys rename -wire -suffix _reg t:\$_*FF*}
set eco_flop_steps "$frozen_flop_step\nyosys rename -enumerate -pattern eco_flop_% t:\\\$_*FF*"

set file [open flow/synth.tcl]
set script [read $file]
close $file
if {[string first $frozen_step $script] < 0} { error "ECO synthesis: flow/synth.tcl has no step '$frozen_step'" }
if {[string first $frozen_flop_step $script] < 0} { error "ECO synthesis: flow/synth.tcl has no step '$frozen_flop_step'" }
eval [string map [list $frozen_step $eco_steps $frozen_flop_step $eco_flop_steps] $script]

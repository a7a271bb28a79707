# outline that the solver gives for the synthesized netlist, beside the frozen one
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_2_yosys.v 1_2_yosys.sdc
set frozen_die $::env(DIE_AREA)
set frozen_core $::env(CORE_AREA)
source flow/outline.tcl
puts "outline: frozen die $frozen_die, core $frozen_core"
puts "outline: solved die [lmap value $::env(DIE_AREA) { format %.2f $value }], core [lmap value $::env(CORE_AREA) { format %.2f $value }]"

# Timing view of the routed block at the one corner loaded in this session. With several
# corners loaded, the fast view would take the slow clock-to-output and hide hold at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(FLOW_SCRIPTS)/corner_parasitics.tcl
set_propagated_clock [all_clocks]

# the top counts its own source latency
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner -library_name [file rootname [file tail $::env(HANDOFF_LIB)]] $::env(HANDOFF_LIB)
if {$::env(HANDOFF_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
    source $::env(FLOW_SCRIPTS)/abstract_keepout.tcl
}

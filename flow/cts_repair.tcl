# port budgets follow the tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement

source $::env(FLOW_SCRIPTS)/clock_report.tcl
write_def $::env(RESULTS_DIR)/4_cts.def

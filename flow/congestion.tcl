# trial global route of the placed design, to read the congestion before the tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
write_guides $::env(RESULTS_DIR)/3_place_trial.guide

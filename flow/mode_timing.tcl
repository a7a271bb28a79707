# placed timing under a sign-off mode's own constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing_$::env(MODE).rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
    puts $channel [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $::env(MODE) $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
}
close $channel
report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -format end >> $report

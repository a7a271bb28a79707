# Repairs since the first route were routed around the nets already in place, which leaves
# single tracks over in gcells they crossed. All nets are routed again with the final cells.
global_route -congestion_iterations 100 -allow_congestion -verbose

# antennas, with a margin below the allowed ratios
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.rpt

# The diodes and antenna buffers load nets that repair has already sized, so slew and
# capacitance are repaired again on the updated routes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental
check_placement

# routed timing at each corner, and the worst paths
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_grt_timing.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
    puts $channel [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
}
close $channel
report_checks -corner slow -path_delay max -group_path_count 30 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_def $::env(RESULTS_DIR)/5_1_grt.def

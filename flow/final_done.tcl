# extracted timing at each corner
set report $::env(REPORTS_DIR)/6_final_timing.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
    puts $channel [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
}
close $channel
report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

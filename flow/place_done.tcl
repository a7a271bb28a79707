# placed timing at each corner, with the tree still ideal
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set channel [open $report w]
foreach corner $::env(CORNERS) {
    set setup [worst_slack -corner $corner -max]
    set setup_total [total_negative_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    puts $channel [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $corner $setup $setup_total $hold]
}
close $channel
report_checks -corner slow -path_delay max -group_path_count 50 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# constraint gaps, which must be none
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    > $::env(REPORTS_DIR)/3_place_check_setup.rpt

write_def $::env(RESULTS_DIR)/3_place.def

# clock arrival at each SRAM and at the flip-flops that capture its read data, and the
# slack of the read paths
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}

set report [open $::env(REPORTS_DIR)/4_cts_sram_clock.rpt w]
foreach corner $::env(CORNERS) {
    puts $report [format "%s setup_wns %.3f setup_tns %.3f hold_wns %.3f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min]]
}
puts $report "sram port clock_ns capture_clock_ns difference_ns read_setup_ns read_hold_ns"
foreach cell [lsort [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]] {
    set name [get_full_name $cell]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    foreach port {0 1} {
        set clock [get_pins $name/clk$port]
        set captures [get_pins -quiet "$wrapper.port${port}_read_data*/CLK"]
        set data [get_pins -quiet "$wrapper.port${port}_read_data*/D"]
        if {[llength $captures] == 0} {
            puts $report "$wrapper $port: no capture flip-flops, the port reads nothing"
            continue
        }
        set sram_arrival [get_property $clock arrival_max_rise]
        set capture_arrival [mean_arrival $captures]
        set setup [tcl::mathfunc::min {*}[lmap pin $data { get_property $pin slack_max }]]
        set hold [tcl::mathfunc::min {*}[lmap pin $data { get_property $pin slack_min }]]
        puts $report [format "%s %d %.3f %.3f %+.3f %.3f %.3f" $wrapper $port $sram_arrival $capture_arrival \
            [expr {$sram_arrival - $capture_arrival}] $setup $hold]
    }
}
close $report
report_clock_skew >> $::env(REPORTS_DIR)/4_cts_sram_clock.rpt

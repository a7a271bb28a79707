# The patch judged on its global routes: the nets of the patch get their parasitics from the
# global route, every other net those of the sign-off of 2.1, and the patch's nets are read
# for slew and load at ss, setup at ss and hold at ff.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
source [file dirname [info script]]/hold_nets.tcl
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

# the global route gives a tapped net its whole wire, the part kept from 2.1 included
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)
global_route

read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set report [open $::env(ECO_JUDGE_REPORT) w]
puts $report [join {net driver master slew_ns load_pf max_slew_ns} "\t"]
set worst_slew_ratio 0
foreach name $touched {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set slew [format %.3f [get_property $driver slew_max]]
    set load [format %.4f [get_property $net capacitance]]
    set limit_slew 0.75
    set master [get_property [get_cells -of_objects $driver] ref_name]
    puts $report [join [list $name [get_full_name $driver] $master $slew $load $limit_slew] "\t"]
    set worst_slew_ratio [expr {max($worst_slew_ratio, $slew / $limit_slew)}]
}
close $report
puts [format "eco judge: worst slew of a touched net %.0f%% of the limit" [expr {100 * $worst_slew_ratio}]]

# paths through the patch
set patch_pins [get_pins -of_objects [get_nets $touched] -filter "direction == input"]
report_checks -corner slow -path_delay max -through $patch_pins -format full_clock_expanded \
    -fields {slew cap} -digits 3 > $::env(ECO_JUDGE_REPORT).setup
report_checks -corner fast -path_delay min -through $patch_pins -format full_clock_expanded \
    -fields {slew cap} -digits 3 > $::env(ECO_JUDGE_REPORT).hold
set setup_path [lindex [find_timing_paths -through $patch_pins -path_delay max -corner slow] 0]
set hold_path [lindex [find_timing_paths -through $patch_pins -path_delay min -corner fast] 0]
puts [format "eco judge: setup slack through the patch %.3f ns at ss, hold slack %.3f ns at ff" \
    [get_property $setup_path slack] [get_property $hold_path slack]]
foreach corner {slow fast} {
    puts [format "eco judge: %s whole design setup %.3f hold %.3f" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

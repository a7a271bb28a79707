# register clock arrivals of core_clk on a routed layout with sign-off's parasitics: the
# earliest and latest registers, the mean, and the mean of each unit
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match "*__sdf*" [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    lappend arrivals [list $arrival [get_full_name $cell]]
}
if {[llength $arrivals] == 0} {
    puts "FAIL: no register of core_clk has an arrival"
    exit 1
}
set arrivals [lsort -real -index 0 $arrivals]
if {[info exists ::env(SINKS_OUT)]} {
    set channel [open $::env(SINKS_OUT) w]
    foreach entry $arrivals { puts $channel [format "%.4f %s" {*}$entry] }
    close $channel
}
set total 0.0
array set unit_sum {}
array set unit_count {}
foreach entry $arrivals {
    lassign $entry arrival name
    set total [expr {$total + $arrival}]
    set unit [lindex [split $name .] 0]
    regsub {\[.*} $unit {} unit
    if {[string match "spare_*" $unit]} { set unit spare }
    if {![info exists unit_sum($unit)]} { set unit_sum($unit) 0.0; set unit_count($unit) 0 }
    set unit_sum($unit) [expr {$unit_sum($unit) + $arrival}]
    incr unit_count($unit)
}
set count [llength $arrivals]
puts [format "registers %d, mean %.3f ns, spread %.3f ns" $count [expr {$total / $count}] \
    [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
foreach entry [lrange $arrivals 0 4] { puts [format "earliest %.3f ns %s" {*}$entry] }
foreach entry [lrange $arrivals end-4 end] { puts [format "latest %.3f ns %s" {*}$entry] }
foreach unit [lsort [array names unit_sum]] {
    puts [format "unit %-18s %5d registers, mean %.3f ns" $unit $unit_count($unit) [expr {$unit_sum($unit) / $unit_count($unit)}]]
}

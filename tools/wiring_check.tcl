# the layout tool's own check of opens, dead ends and loops in the wiring
set faults [check_wiring -verbose]
if {$faults > 0} {
    error "wiring: $faults faults"
}

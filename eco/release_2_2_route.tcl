# Routes the nets of the patch in a scratch copy of the layout, in which every other net is
# held: its wires and vias become special wiring of the same net, which the router treats as
# fixed metal. Wires of the router's own, and those of a plain detailed route, would otherwise
# move neighbours and clock trunks to make way.
source [file dirname [info script]]/hold_nets.tcl

# the patch routes below met4, and every net in this copy is one of its own
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} {
        error "eco route: no net $name"
    }
}
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)

global_route -verbose
write_guides $::env(ECO_OUT)/patch.guide

detailed_route -bottom_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ECO_SIGNAL_LAYERS) -] 1] \
    -output_drc $::env(ECO_OUT)/route_drc.rpt -verbose 1
source $::env(WIRING_CHECK_TCL)
# only the patch's nets are taken from this copy, so the held wiring is dropped before it is
# written
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $::env(ECO_OUT)/routed_patch.def

# Nets that a patch taps or cuts, at the slow corner with the parasitics of a sign-off: driver,
# place, load and slew, and for the three spare clusters nearest the driver the wire that a tap
# would add (Manhattan distance from the net's nearest pin) and its capacitance at the net's
# own capacitance per micron.
foreach lib $::env(TAP_LIBS) {
    read_liberty $lib
}
foreach lef $::env(TAP_LEFS) {
    read_lef $lef
}
read_def $::env(TAP_DEF)
read_sdc $::env(TAP_SDC)
read_spef $::env(TAP_SPEF)
set block [ord::get_db_block]

set channel [open $::env(TAP_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel

# spare clusters by their tie cells
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_tie$} [$inst getName] -> number]} {
        lappend clusters [list $number {*}[$inst getLocation]]
    }
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set length 0
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {![$shape isVia]} {
            incr length [expr {max([$shape getDX], [$shape getDY])}]
        }
    }
    return $length
}

set out [open $::env(TAP_OUT) w]
puts $out [join {net driver master x_um y_um wire_um load_pf slew_ns candidates} "\t"]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # tie nets and the revision straps carry constants
    if {[string match "*__conb_1" $master]} continue
    lassign [$inst getLocation] x y
    set sta_net [get_nets -quiet [string map {\\ ""} $name]]
    set sta_pin [get_pins -quiet [string map {\\ ""} "[$inst getName]/[[$driver getMTerm] getName]"]]
    set load [get_property $sta_net capacitance]
    set slew [get_property $sta_pin slew_max]
    set length [ord::dbu_to_microns [wire_length $net]]
    set pin_cap 0
    foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
        set pin_cap [expr {$pin_cap + [get_property [get_property $pin liberty_port] capacitance]}]
    }
    set per_um [expr {$length > 0 ? ($load - $pin_cap) / $length : 0}]

    # nearest clusters to the driver, and the tap from the nearest pin of the net
    set ranked [lsort -integer -index 1 [lmap cluster $clusters {
        lassign $cluster number cx cy
        list $number [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy
    }]]
    set candidates {}
    foreach cluster [lrange $ranked 0 2] {
        lassign $cluster number - cx cy
        set reach {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] px py
            lappend reach [expr {abs($cx - $px) + abs($cy - $py)}]
        }
        set tap [ord::dbu_to_microns [tcl::mathfunc::min {*}$reach]]
        lappend candidates [format "%s: %.0f um, %.1f fF" $number $tap [expr {$tap * $per_um * 1e3}]]
    }
    puts $out [join [list [string map {\\ ""} $name] [$inst getName] $master \
        [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] [format %.1f $length] \
        [format %.4f $load] [format %.3f $slew] [join $candidates "; "]] "\t"]
}
close $out
puts "tap table: written to $::env(TAP_OUT)"

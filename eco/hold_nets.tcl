# The patched layout with every net that the patch leaves alone held as special wiring.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set channel [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $channel]] "\n"]
close $channel

# held nets
set held {}
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "eco route: [llength $held] nets held with $shapes shapes, [llength $touched] nets to route"

# Metal fill is no obstacle here: the fill that the new wires come near is cleared later.
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}


# prints the [power] sources of the sign-off configuration: every met5 strap end on the
# west and east edges
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

puts "\[power\]"
foreach name {VDD VSS} {
    set points [dict create]
    foreach bterm [[$block findNet $name] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5"} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
                if {[$box xMin] == [$die xMin]} {
                    dict set points [list 0.0 $y] 1
                }
                if {[$box xMax] == [$die xMax]} {
                    dict set points [list [ord::dbu_to_microns [$die xMax]] $y] 1
                }
            }
        }
    }
    set entries [lmap point [lsort -real -index 1 [lsort -real -index 0 [dict keys $points]]] {
        format {["met5", %.2f, %.2f]} {*}$point
    }]
    puts "sources.$name = \[[join $entries {, }]\]"
}

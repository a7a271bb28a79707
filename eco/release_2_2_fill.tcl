# Metal fill of the patched layout: on the layers that the patch routes on, fill shapes
# within the fill rules' distance to other metal of a touched net's wires are cleared. A new
# density fill of those layers would redraw them whole, so none is added.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu $::env(ECO_FILL_CLEARANCE)]
set layers $::env(ECO_LAYERS)

set channel [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $channel]] "\n"]
close $channel

# wire shapes of the touched nets, in bins of 20 um
set bin [ord::microns_to_dbu 20]
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set boxes [dict create]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set shape_layers [list [[$shape getTechLayer] getName]]
        }
        set box [list [expr {[$shape xMin] - $clearance}] [expr {[$shape yMin] - $clearance}] \
            [expr {[$shape xMax] + $clearance}] [expr {[$shape yMax] + $clearance}]]
        lassign $box left bottom right top
        foreach layer $shape_layers {
            if {$layer ni $layers} continue
            for {set column [expr {$left / $bin}]} {$column <= $right / $bin} {incr column} {
                for {set row [expr {$bottom / $bin}]} {$row <= $top / $bin} {incr row} {
                    dict lappend boxes "$layer $column $row" $box
                }
            }
        }
    }
}

# fill within reach
set cleared [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer ni $layers} continue
    set rect [$fill getRect]
    set hit 0
    foreach column [lsort -unique [list [expr {[$rect xMin] / $bin}] [expr {[$rect xMax] / $bin}]]] {
        foreach row [lsort -unique [list [expr {[$rect yMin] / $bin}] [expr {[$rect yMax] / $bin}]]] {
            if {![dict exists $boxes "$layer $column $row"]} continue
            foreach box [dict get $boxes "$layer $column $row"] {
                lassign $box left bottom right top
                if {[$rect xMin] < $right && [$rect xMax] > $left && [$rect yMin] < $top && [$rect yMax] > $bottom} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        dict incr cleared $layer
        odb::dbFill_destroy $fill
    }
}
foreach layer $layers {
    set count [expr {[dict exists $cleared $layer] ? [dict get $cleared $layer] : 0}]
    puts "eco fill: $count $layer fill shapes cleared"
}

write_db $::env(ECO_FILLED_DB)

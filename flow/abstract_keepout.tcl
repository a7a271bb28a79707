# The abstract blocks every layer in use over the whole outline. A layer on which the block
# draws nothing inside the fuse-bank keep-out is blocked over the outline less the keep-out
# instead, so that the chip can place and route its fuse bank there. Metal fill is left out
# of that test and reported, because it belongs to no net and no cell.
source $::env(FLOW_SCRIPTS)/keepout.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
lassign [keepout_box $block] left bottom right top
if {$right != [$die xMax] || $bottom != [$die yMin]} {
    error "the keep-out is not the south-east corner of the outline"
}

proc in_keepout {x1 y1 x2 y2} {
    global left bottom right top
    expr {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top}
}

proc via_layers {via} {
    lsort -unique [lmap cut [$via getBoxes] { [$cut getTechLayer] getName }]
}

# the shapes of a signal wire as {layers x1 y1 x2 y2}, by getShapes where the database
# has it and by its shape iterator where not
proc wire_shapes {wire} {
    set shapes {}
    if {[info commands ::odb::dbWireShapeItr] eq ""} {
        set found [$wire getShapes]
    } else {
        set found {}
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next [set shape [odb::dbShape]]]} {
            lappend found $shape
        }
    }
    foreach shape $found {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set names [via_layers $via]
        } else {
            set names [list [[$shape getTechLayer] getName]]
        }
        lappend shapes [list $names [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $shapes
}

# layers that must be free: li1 up to the top signal layer, with the vias between them
set free {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    lappend free [$layer getName]
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} break
}

# shapes inside the keep-out by layer: grid, wires, pins and cells
set drawn {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
            if {[$box isVia]} {
                foreach cut [$box getViaBoxes] { dict incr drawn [[$cut getTechLayer] getName] }
            } else {
                dict incr drawn [[$box getTechLayer] getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # a database whose wire box is no rectangle has every shape looked at
    set box [$wire getBBox]
    if {![catch {in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]} reaches] && !$reaches} continue
    foreach shape [wire_shapes $wire] {
        lassign $shape names x1 y1 x2 y2
        if {[in_keepout $x1 $y1 $x2 $y2]} {
            foreach name $names { dict incr drawn $name }
        }
    }
}

foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                dict incr drawn [[$box getTechLayer] getName]
            }
        }
    }
}

# A cell's shapes can reach past its boundary (the wells of sky130 cells by 0.19 um), so
# each master's reach is taken before its instances are looked at.
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $masters $name]} {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        }
        set reach 0
        foreach box $boxes {
            set reach [expr {max($reach, -[$box xMin], -[$box yMin],
                [$box xMax] - [$master getWidth], [$box yMax] - [$master getHeight])}]
        }
        dict set masters $name [list $reach $boxes]
    }
    lassign [dict get $masters $name] reach boxes
    set bbox [$inst getBBox]
    if {![in_keepout [expr {[$bbox xMin] - $reach}] [expr {[$bbox yMin] - $reach}] \
            [expr {[$bbox xMax] + $reach}] [expr {[$bbox yMax] + $reach}]]} continue
    set transform [$inst getTransform]
    foreach box $boxes {
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        if {![in_keepout [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} continue
        if {[$box isVia]} {
            foreach name [via_layers [$box getTechVia]] { dict incr drawn $name }
        } else {
            dict incr drawn [[$box getTechLayer] getName]
        }
    }
}

foreach name $free {
    if {[dict exists $drawn $name]} {
        error "$name holds [dict get $drawn $name] shapes of the block inside the keep-out"
    }
}

set fill {}
foreach shape [$block getFills] {
    set rect [$shape getRect]
    if {[in_keepout [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
        dict incr fill [[$shape getTechLayer] getName]
    }
}

# the outline less the keep-out: the full width above it, and the part west of it
proc microns {values} {
    lmap value $values { regsub {\.?0+$} [format %.3f [ord::dbu_to_microns $value]] "" }
}
set above [microns [list [$die xMin] $top [$die xMax] [$die yMax]]]
set beside [microns [list [$die xMin] [$die yMin] $left $top]]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set abstract $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
set channel [open $abstract r]
set lines [split [read -nonewline $channel] "\n"]
close $channel

set written {}
set blocked {}
set cut {}
set section ""
set layer ""
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
        set section done
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend blocked $layer
    } elseif {$section eq "obs" && ![dict exists $drawn $layer]
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
        if {[lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }] ne $outline} {
            error "the abstract blocks $layer over ($x1 $y1 $x2 $y2), not over the outline"
        }
        lappend written "${indent}RECT  $above ;" "${indent}RECT  $beside ;"
        lappend cut $layer
        continue
    }
    lappend written $line
}
if {$section ne "done"} {
    error "$abstract has no obstructions"
}

set channel [open $abstract w]
puts $channel [join $written "\n"]
close $channel

foreach layer $blocked {
    if {$layer in $cut} {
        set text "outline less the keep-out"
    } else {
        set text "whole outline, [dict get $drawn $layer] shapes of the block in the keep-out"
    }
    puts "abstract: $layer blocked over the $text"
}
dict for {layer count} $fill {
    puts "abstract: $count fill shapes of $layer lie in the keep-out"
}

set stage $::env(CHECK_STAGE)
set failures 0
proc fail {text} {
    upvar #0 failures failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} {
    puts "ok: $text"
}
proc um {value} {
    ord::dbu_to_microns $value
}
proc near {a b tolerance} {
    expr {abs($a - $b) <= $tolerance}
}

# flow settings, from the make files of the flow
set settings {}
foreach file [glob flow/*.mk] {
    set channel [open $file r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $channel
}
proc setting {name} {
    upvar #0 settings settings
    if {![dict exists $settings $name]} {
        fail "the flow sets no $name"
        return ""
    }
    dict get $settings $name
}

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source flow/keepout.tcl

set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set site_width 0.46
set row_height 2.72
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# routing layers
if {[setting MIN_ROUTING_LAYER] eq "met1" && [setting MAX_ROUTING_LAYER] eq "met4"} {
    pass "signals route on met1 to met4"
} else {
    fail "routing layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not met1 to met4"
}
# The layout tool walks a wire with a shape iterator and openroad lists its shapes, so a
# routed layout is read by either.
proc wire_layers {wire} {
    set layers {}
    if {[llength [info commands odb::dbWireShapeItr]] > 0} {
        set itr [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {![$shape isVia]} {
                lappend layers [[$shape getTechLayer] getName]
            }
        }
    } else {
        foreach shape [$wire getShapes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

set signal_layers {met1 met2 met3 met4}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer [wire_layers $wire] {
        if {[string match met* $layer] && $layer ni $signal_layers} {
            fail "net [$net getName] has wiring on $layer"
            break
        }
    }
}

# outline, fixed at RTL freeze
set frozen [dict create die {0.00 0.00 3190.10 1993.76} core {4.60 5.44 3185.50 1988.32}]
foreach {name box} [list die $die core $core] {
    set found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.2f [um $value] }]
    if {$found eq [dict get $frozen $name]} {
        pass "$name ([join $found {, }]) um is the frozen one"
    } else {
        fail "$name ([join $found {, }]) um differs from the frozen ([join [dict get $frozen $name] {, }]) um"
    }
}
set aspect [expr {$die_width / $die_height}]
if {[near $aspect [setting FLOORPLAN_ASPECT] 0.01]} {
    pass [format "outline %.2f x %.2f um, aspect %.3f, long side west to east" $die_width $die_height $aspect]
} else {
    fail [format "aspect %.3f against %s" $aspect [setting FLOORPLAN_ASPECT]]
}

# keep-out
lassign [keepout_box $block] left bottom right top
set expected_left [expr {[$die xMax] / 2.0}]
set expected_top [expr {[$die yMax] / 4.0}]
if {abs($left - $expected_left) <= [ord::microns_to_dbu $site_width] && abs($top - $expected_top) <= [ord::microns_to_dbu $row_height]
        && $right == [$die xMax] && $bottom == [$die yMin]} {
    pass [format "keep-out %.2f %.2f %.2f %.2f um, the east half of the south quarter" [um $left] [um $bottom] [um $right] [um $top]]
} else {
    fail "keep-out box does not match the east half of the south quarter"
}
set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $left && [$box yMin] <= $bottom && [$box xMax] >= $right && [$box yMax] >= $top} {
        set hard 1
    }
}
if {$hard} { pass "a hard placement blockage covers the keep-out" } else { fail "no hard placement blockage covers the keep-out" }
# A routed DEF holds no routing blockages, so a routed layout is held to its wires instead.
foreach name [expr {$stage eq "routed" ? {} : $signal_layers}] {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= $left && [$box yMin] <= $bottom
                && [$box xMax] >= $right && [$box yMax] >= $top} {
            set covered 1
        }
    }
    if {!$covered} { fail "no $name routing blockage covers the keep-out" }
}
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $left && [$box yMin] < $top} { lappend intruders [$inst getName] }
}
if {[llength $intruders] == 0} {
    pass "no instance in the keep-out"
} else {
    fail "[llength $intruders] instances in the keep-out, such as [lindex $intruders 0]"
}
set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getBlockVia] }
                set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set names [list [[$shape getTechLayer] getName]]
            }
            if {[llength [lmap name $names { if {$name in $signal_layers} { set name } else continue }]] == 0} continue
            if {[$shape xMax] > $left && [$shape xMin] < $right && [$shape yMax] > $bottom && [$shape yMin] < $top} {
                incr wires
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {$stage ne "routed"} {
        set box [$wire getBBox]
        if {$box ne "" && [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            incr wires
        }
        continue
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape xMax] > $left && [$shape xMin] < $right && [$shape yMax] > $bottom && [$shape yMin] < $top} {
            incr wires
        }
    }
}
if {$wires == 0} { pass "no met1 to met4 wiring in the keep-out" } else { fail "$wires met1 to met4 shapes in the keep-out" }

# utilization: standard cells, taps and macros over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "*__fill_*" [$master getName]] || [string match "*__decap_*" [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set overlap [expr {([um [$core xMax]] - max([um $left], [um [$core xMin]])) * ([um $top] - [um [$core yMin]])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $overlap)}]
set whole_core [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, %.0f um2 free of the keep-out; %.1f%% of the whole core)" \
    $utilization $cell_area $macro_area [expr {$core_area - $overlap}] $whole_core]
if {$stage eq "floorplan"} {
    if {[near $utilization [setting FLOORPLAN_UTILIZATION] 1.0]} { pass $message } else { fail "$message, target [setting FLOORPLAN_UTILIZATION]%" }
} else {
    pass $message
}

# macros
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $sram_master} { set inst } else continue }]
set others [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $sram_master} { set inst } else continue }]
if {[llength $macros] == 10 && [llength $others] == 0} {
    pass "ten $sram_master macros and no other block"
} else {
    fail "[llength $macros] $sram_master macros and [llength $others] other blocks"
}
set columns {b0_lo 0 b0_hi 1 b1_lo 2 b1_hi 3 b2_lo 0 b2_hi 1 b3_lo 2 b3_hi 3 0 4 1 4}
set north {b0_lo 1 b0_hi 1 b1_lo 1 b1_hi 1 b2_lo 0 b2_hi 0 b3_lo 0 b3_hi 0 0 1 1 0}
set where {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {(?:^|[./])u_pattern_(b[0-3]_(?:lo|hi))[./]u_sram$} $name -> key]
            && ![regexp {(?:^|[./])u_store_([01])[./]u_sram$} $name -> key]} {
        fail "macro $name belongs to no known wrapper"
        continue
    }
    set box [$inst getBBox]
    dict set where $key [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set orient [expr {[dict get $north $key] ? "R0" : "MX"}]
    if {[$inst getOrient] ne $orient} {
        fail "$name stands [$inst getOrient], not $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name is not inside the core"
    }
    if {[$box yMin] < $top} {
        fail "$name does not clear the keep-out"
    }
    set grid [expr {fmod([um [$box yMax]] - 0.8 + 0.01, 6.9)}]
    if {$grid > 0.02} {
        fail [format "%s has its top edge at %.3f um, not 0.8 um above a multiple of 6.9 um" $name [um [$box yMax]]]
    }
    if {[$box xMin] % [ord::microns_to_dbu 0.005] != 0 || [$box yMin] % [ord::microns_to_dbu 0.005] != 0} {
        fail "$name is off the manufacturing grid"
    }
}
if {[dict size $where] == 10} {
    set gaps {60.0 100.0 60.0 100.0}
    foreach row {0 1} {
        set keyed [lmap key [dict keys $where] { if {[dict get $north $key] == $row} { list [dict get $columns $key] $key } else continue }]
        set keys [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
        set previous ""
        foreach key $keys gap [concat {{}} $gaps] {
            lassign [dict get $where $key] x1 y1 x2 y2
            if {$previous ne ""} {
                lassign $previous px1 py1 px2 py2
                if {![near [expr {$x1 - $px2}] $gap 0.01]} {
                    fail [format "gap %.2f um west of the %s macro, planned %.0f um" [expr {$x1 - $px2}] $key $gap]
                }
                if {![near $y1 $py1 0.001]} { fail "the $key macro is out of its row" }
            }
            set previous [list $x1 $y1 $x2 $y2]
        }
    }
    set north_y [lindex [dict get $where b0_lo] 1]
    set south_y [lindex [dict get $where b2_lo] 1]
    if {$north_y > $south_y} {
        pass "macros stand in two rows of five, north R0 and south MX, in the planned columns and gaps"
    } else {
        fail "the pattern bank rows are swapped"
    }
}
set overlaps 0
foreach a $macros {
    set p [$a getBBox]
    foreach b $macros {
        set q [$b getBBox]
        if {$a ne $b && [$p xMax] > [$q xMin] && [$q xMax] > [$p xMin] && [$p yMax] > [$q yMin] && [$q yMax] > [$p yMin]} { incr overlaps }
    }
}
if {$overlaps} { fail "macros overlap" }

# supply
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no $name net"
        continue
    }
    if {![check_power_grid -net $name]} {
        fail "parts of $name are cut off from the grid"
    }
    set sides {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5"} { fail "$name has a pin on [[$box getTechLayer] getName]" }
                set y [expr {[$box yMin] + [$box yMax]}]
                if {[$box xMin] == [$die xMin]} { dict set sides west $y 1 }
                if {[$box xMax] == [$die xMax]} { dict set sides east $y 1 }
            }
        }
    }
    if {[dict exists $sides west] && [dict exists $sides east] && [dict size $sides] == 2} {
        pass "$name pins are met5 strap ends, [dict size [dict get $sides west]] on the west edge and [dict size [dict get $sides east]] on the east edge"
    } else {
        fail "$name pins are not met5 strap ends on the west and east edges"
    }
}

if {$stage eq "floorplan"} {
    puts "check_floorplan: $failures failures"
    exit [expr {$failures > 0}]
}

# SRAM input pins but the clocks: each has a driver of its own within 20 um
set worst 0.0
set far {}
set pins 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getName] in {clk0 clk1}} continue
        set label "[$inst getName]/[$mterm getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "$label is unconnected"
            continue
        }
        incr pins
        set drivers [lmap other [$net getITerms] { if {[$other isOutputSignal]} { set other } else continue }]
        set loads [lmap other [$net getITerms] { if {[$other isInputSignal]} { set other } else continue }]
        if {[llength $drivers] != 1 || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
            lappend far "$label (shares its net)"
            continue
        }
        set pin [$iterm getBBox]
        set out [[lindex $drivers 0] getBBox]
        set distance [expr {hypot(([$pin xMin] + [$pin xMax] - [$out xMin] - [$out xMax]) / 2,
            ([$pin yMin] + [$pin yMax] - [$out yMin] - [$out yMax]) / 2) / double([ord::microns_to_dbu 1])}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > 20.0} { lappend far [format "%s (%.1f um)" $label $distance] }
    }
}
if {[llength $far] == 0} {
    pass [format "%d SRAM input pins each have a driver of their own, at most %.1f um away" $pins $worst]
} else {
    fail "[llength $far] of $pins SRAM input pins lack a driver of their own within 20 um, such as [lindex $far 0]"
    puts "  [join $far "\n  "]"
}

# pin sides
proc side_of {bterm} {
    upvar #0 die die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} { return [list west $x $y] }
    if {[$box xMax] >= [$die xMax]} { return [list east $x $y] }
    if {[$box yMin] <= [$die yMin]} { return [list south $x $y] }
    if {[$box yMax] >= [$die yMax]} { return [list north $x $y] }
    return [list inside $x $y]
}
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set rules {
    {core_clk core_rst_n} north {abs($x - $centre) <= [ord::microns_to_dbu 50]} "north, centre"
    {reg_clk reg_rst_n} north {$x < $centre} "north, west of centre"
    {dot_in_*} west {1} "west"
    {dot_out_*} east {$y > $top} "east, north of the keep-out"
    {cfg_*} north {1} "north"
    {scan_en test_mode scan_in* scan_out*} south {$x < $centre} "south, west half"
}
set misplaced 0
set placed_pins 0
foreach {patterns side test text} $rules {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [regsub {\[.*} $name {}]] || [string match $pattern $name]} { set matched 1 }
        }
        if {!$matched || [$bterm getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] == 0} {
            fail "port $name has no pin"
            continue
        }
        lassign [side_of $bterm] found x y
        incr placed_pins
        if {$found ne $side || ![expr $test]} {
            fail "port $name is on the $found edge, not $text"
            incr misplaced
        }
    }
}
if {$placed_pins && !$misplaced} { pass "$placed_pins signal pins on their planned edges" }

# scan chains
# The chains of a routed layout are traced and shifted on its netlist by the scan check.
if {$stage eq "routed"} {
    puts "skipped: scan chains, which the scan check traces and shifts on the routed netlist"
    puts "check_floorplan: $failures failures"
    exit [expr {$failures > 0}]
}
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] } }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [list pin $iterm] } }
    return ""
}
# buffers and inverters that repair puts on a net
proc is_buffer {master} {
    regexp {__(clk)?(buf|inv)[a-z0-9]*_[0-9]+$|__dlygate|__dlymetal} $master
}
proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}
# source behind buffers: {port NAME}, {pin ITERM} or ""
proc source_of {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver [driver_of $net]
        if {[lindex $driver 0] ne "pin"} { return $driver }
        set inst [[lindex $driver 1] getInst]
        if {![is_buffer [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver [driver_of $net]
        if {[lindex $driver 0] eq "port"} { return [lindex $driver 1] }
        if {$driver eq ""} { return "" }
        set cell [[lindex $driver 1] getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {clkp_[0-9]+$} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)[a-z0-9]*_[0-9]+$} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
# loads behind buffers of a net: SCD pins and output ports
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer [[$inst getMaster] getName]]} {
                set output [buffer_output $inst]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $found
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    } elseif {[regexp {__(df|edf)[a-z]+_[0-9]+$} $master]} {
        lappend plain $inst
    }
}
if {[llength $plain]} { fail "[llength $plain] flip-flops have no scan input, such as [[lindex $plain 0] getName]" }

# first stages of synchronizers: data from another clock, a raw reset or a constant, and
# an output that feeds nothing but the data input of one flip-flop on the same clock
proc functional_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} { lappend found port }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer [[$inst getMaster] getName]]} {
                set output [buffer_output $inst]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {$pin ne "SCD"} {
                lappend found [list $inst $pin]
            }
        }
    }
    return $found
}
set raw_inputs {core_rst_n reg_rst_n}
foreach inst $flops {
    set clock($inst) [clock_of $inst]
}
foreach inst $flops {
    set source [source_of [[$inst findITerm D] getNet]]
    set foreign 0
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $raw_inputs} {
        set foreign 1
    } elseif {[lindex $source 0] eq "pin"} {
        set driver [[lindex $source 1] getInst]
        if {[info exists clock($driver)] && $clock($driver) ne $clock($inst)} { set foreign 1 }
        if {[string match "*__conb_*" [[$driver getMaster] getName]]} { set foreign 1 }
    }
    set output [[$inst findITerm Q] getNet]
    if {!$foreign || $output eq "NULL"} continue
    set loads [functional_loads $output]
    if {[llength $loads] != 1 || [lindex $loads 0 1] ne "D"} continue
    set next [lindex $loads 0 0]
    if {[info exists clock($next)] && $clock($next) eq $clock($inst)} {
        set next_stage($inst) $next
    }
}

set on_chain {}
set chain_failures 0
for {set index 0} {$index < 9} {incr index} {
    set wanted [expr {$index < 8 ? "core_clk" : "reg_clk"}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$index\] reaches nothing"
        incr chain_failures
        continue
    }
    set net [$bterm getNet]
    set length 0
    set previous ""
    set ended 0
    while {1} {
        set loads [scan_loads $net]
        set next [lmap load $loads { if {[lindex $load 0] eq "flop"} { lindex $load 1 } else continue }]
        set ports [lmap load $loads { if {[lindex $load 0] eq "port"} { lindex $load 1 } else continue }]
        if {[llength $next] > 1} {
            fail "chain $index forks after $length flip-flops"
            incr chain_failures
            break
        }
        if {[llength $next] == 0} {
            if {"scan_out\[$index\]" in $ports} {
                set ended 1
            } else {
                fail "chain $index ends after $length flip-flops without reaching scan_out\[$index\]"
                incr chain_failures
            }
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $on_chain $inst]} {
            fail "[$inst getName] stands on two chains or twice on one"
            incr chain_failures
            break
        }
        dict set on_chain $inst $index
        if {$clock($inst) ne $wanted} {
            fail "chain $index on $wanted reaches [$inst getName] on '$clock($inst)'"
            incr chain_failures
        }
        if {$previous ne "" && [info exists next_stage($previous)] && $next_stage($previous) ne $inst} {
            fail "synchronizer stage [$previous getName] on chain $index is not followed by its next stage"
            incr chain_failures
        }
        set previous $inst
        incr length
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "[$inst getName] on chain $index has no Q net"
            incr chain_failures
            break
        }
    }
    if {$ended && $previous ne "" && [info exists next_stage($previous)]} {
        fail "chain $index ends on synchronizer stage [$previous getName]"
        incr chain_failures
    }
    set lengths($index) $length
}
set off_chain [expr {[llength $flops] - [dict size $on_chain]}]
if {$off_chain} {
    fail "$off_chain scan flip-flops stand on no chain"
} elseif {!$chain_failures} {
    pass "[llength $flops] scan flip-flops on nine chains of [join [lmap index [lsort -integer [array names lengths]] { set lengths($index) }] {, }]; [array size next_stage] synchronizer first stages each followed by their next stage"
}

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]

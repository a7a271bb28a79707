package require json

set design dot_id_decoder
set views $::env(HANDOFF_DIR)
set signoff $::env(SIGNOFF_DIR)
set slow ss_100C_1v60
set fast ff_n40C_1v95
set corners [list $slow $fast]

# The tolerance is derived in the integration notes (Reading the views back).
set tolerance 0.080

set failures 0
proc fail {text} {
    upvar #0 failures failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} {
    puts "ok: $text"
}
proc finish {} {
    upvar #0 failures failures
    puts "check_handoff: $failures failures"
    exit [expr {$failures > 0}]
}
proc stop {text} {
    fail $text
    finish
}
proc need {path} {
    if {![file isfile $path]} { stop "missing $path" }
    return $path
}
proc ns {value} {
    format %+.3f $value
}

# abstract
read_lef $::env(TECH_LEF)
read_lef [need $views/$design.lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { stop "the abstract holds no macro $design" }

# routed layout, in a database of its own
set reference [odb::dbDatabase_create]
foreach lef $::env(LAYOUT_LEFS) {
    odb::read_lef $reference [need $lef]
}
set chip [odb::read_def [$reference getTech] [need $::env(HANDOFF_DEF)]]
if {$chip eq "NULL"} { stop "cannot read $::env(HANDOFF_DEF)" }
set layout [$chip getBlock]
set die [$layout getDieArea]

# pin shapes as {layer edge xmin ymin xmax ymax} in nm from the lower left corner
proc edge_of {x1 y1 x2 y2 width height} {
    if {$x1 <= 0} { return west }
    if {$x2 >= $width} { return east }
    if {$y1 <= 0} { return south }
    if {$y2 >= $height} { return north }
    return inside
}
proc shape {layer x1 y1 x2 y2 dbu width height} {
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * 1000.0 / $dbu)} }]
    list $layer [edge_of {*}$box $width $height] {*}$box
}
proc describe {shapes} {
    join [lmap entry $shapes {
        lassign $entry layer edge x1 y1 x2 y2
        format "%s %s (%.3f %.3f) (%.3f %.3f)" $layer $edge [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] \
            [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]
    }] ", "
}

set abstract_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set layout_dbu [$layout getDefUnits]
set width [expr {round([$master getWidth] * 1000.0 / $abstract_dbu)}]
set height [expr {round([$master getHeight] * 1000.0 / $abstract_dbu)}]
set die_width [expr {round([$die dx] * 1000.0 / $layout_dbu)}]
set die_height [expr {round([$die dy] * 1000.0 / $layout_dbu)}]
if {$width == $die_width && $height == $die_height} {
    pass [format "abstract size %.2f by %.2f um, as the routed die" [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
} else {
    fail [format "abstract size %.3f by %.3f um, routed die %.3f by %.3f um" [expr {$width / 1000.0}] \
        [expr {$height / 1000.0}] [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]]
}

set abstract_pins {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            lappend shapes [shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                $abstract_dbu $width $height]
        }
    }
    dict set abstract_pins [$mterm getName] [lsort -unique $shapes]
}
set layout_pins {}
foreach bterm [$layout getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
                [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] \
                [expr {[$box yMax] - [$die yMin]}] $layout_dbu $die_width $die_height]
        }
    }
    dict set layout_pins [$bterm getName] [lsort -unique $shapes]
}
set pin_failures 0
foreach name [lsort [dict keys $layout_pins]] {
    if {![dict exists $abstract_pins $name]} {
        fail "pin $name of the routed layout is missing from the abstract"
        incr pin_failures
    } elseif {[dict get $abstract_pins $name] ne [dict get $layout_pins $name]} {
        fail "pin $name: abstract [describe [dict get $abstract_pins $name]]; routed layout [describe [dict get $layout_pins $name]]"
        incr pin_failures
    }
}
foreach name [lsort [dict keys $abstract_pins]] {
    if {![dict exists $layout_pins $name]} {
        fail "pin $name of the abstract is not in the routed layout"
        incr pin_failures
    }
}
if {!$pin_failures} {
    pass "[dict size $abstract_pins] pins of the abstract match the routed layout in name, layer, edge and position"
}

# top netlist: one instance, each port tied to a top port of the same name
set directions {}
set buses {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        set name $base
    }
    dict set directions $name $direction
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    if {[dict exists $buses $name]} {
        set bits [dict get $buses $name]
        lappend declarations "    $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    } else {
        lappend declarations "    $direction $name;"
    }
    lappend connections "        .$name\($name\)"
}
file mkdir $::env(CHECK_DIR)
set top_netlist $::env(CHECK_DIR)/top.v
set channel [open $top_netlist w]
puts $channel "module top ([join [dict keys $directions] {, }]);"
puts $channel [join $declarations \n]
puts $channel "    $design u_$design (\n[join $connections ",\n"]\n    );"
puts $channel "endmodule"
close $channel

# timing session with both corners
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [need $::env(CELL_LIBS)/sky130_fd_sc_hd__$corner.lib]
    read_liberty -corner $corner [need $views/${design}_$corner.lib]
}

# The timer takes each cell's arcs from the view read first and only their values from
# the other, so an arc missing from the fast view would go unseen. Both must hold the same.
set views_arcs {}
set iterator [sta::liberty_library_iterator]
while {[$iterator has_next]} {
    set cell [[$iterator next] find_liberty_cell $design]
    if {$cell in {NULL {}}} continue
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set from [expr {$from in {NULL {}} ? "-" : [$from name]}]
        dict incr arcs "$from -> [[$arc_set to] name] ([$arc_set role])"
    }
    lappend views_arcs $arcs
}
$iterator finish
if {[llength $views_arcs] != 2} { stop "[llength $views_arcs] Liberty views of $design loaded, not two" }
lassign $views_arcs slow_arcs fast_arcs
set arc_failures 0
foreach arc [lsort -unique [concat [dict keys $slow_arcs] [dict keys $fast_arcs]]] {
    set counts [lmap arcs [list $slow_arcs $fast_arcs] { expr {[dict exists $arcs $arc] ? [dict get $arcs $arc] : 0} }]
    if {[lindex $counts 0] != [lindex $counts 1]} {
        fail "timing arc $arc: [lindex $counts 0] in the $slow view, [lindex $counts 1] in the $fast view"
        incr arc_failures
    }
}
if {!$arc_failures} {
    pass "both Liberty views hold the same [tcl::mathop::+ {*}[dict values $slow_arcs]] timing arcs"
}

read_verilog $top_netlist
link_design top
read_sdc [need $views/${design}_func.sdc]

# The top's clocks are propagated. With ideal clocks the timer takes the model's clock
# tree arcs off the block's pin times, though the port delays already count that latency.
set_propagated_clock [all_clocks]

# Drivers and loads are those the block was signed off with, so that both sides are timed alike.
set environment 0
set channel [open [need $::env(BLOCK_SDC)] r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        eval $line
        incr environment
    }
}
close $channel
if {$environment < 2} { stop "the block constraints set no driver or no load at the ports" }

# sign-off figures: mean clock arrival of each clock at each corner
set earlier $failures
set channel [open [need $signoff/report.json] r]
if {[catch {json::json2dict [read $channel]} report]} { stop "cannot read $signoff/report.json: $report" }
close $channel
if {![dict exists $report figures]} { stop "$signoff/report.json holds no figures" }
foreach clock {core_clk reg_clk} {
    foreach corner $corners {
        set key clock_arrival_${clock}_func_${corner}_ns
        if {![dict exists $report figures $key] || ![string is double -strict [dict get $report figures $key]]} {
            stop "$signoff/report.json holds no figure $key"
        }
        set mean($clock,$corner) [dict get $report figures $key]
    }
}

# sign-off slacks of each port, reference arrivals and derates, per corner
set port_names [lmap port [get_ports *] { get_full_name $port }]
foreach corner $corners {
    set folder $signoff/timing/func/$corner
    set channel [open [need $folder/sta.tsv] r]
    set number 0
    set slack_lines 0
    set ended 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            slack {
                lassign $fields - side role at_port value endpoint startpoint
                if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $value]} {
                    fail "$folder/sta.tsv line $number can't be read: $line"
                    continue
                }
                incr slack_lines
                foreach name [list $endpoint $startpoint] {
                    if {$name in $port_names} {
                        set key $corner,$side,$name
                        if {![info exists block($key)] || $value < $block($key)} { set block($key) $value }
                    }
                }
            }
            reference {
                lassign $fields - clock pin value
                if {[llength $fields] != 4 || ![string is double -strict $value]} {
                    fail "$folder/sta.tsv line $number can't be read: $line"
                    continue
                }
                set arrival($clock,$corner) $value
            }
            end { set ended 1 }
        }
    }
    close $channel
    if {!$ended} { fail "$folder/sta.tsv ends early" }
    if {!$slack_lines} { fail "$folder/sta.tsv holds no slack section" }
    foreach clock {core_clk reg_clk} {
        if {![info exists arrival($clock,$corner)]} { fail "$folder/sta.tsv holds no reference arrival of $clock" }
    }

    # derates of the whole design, which the clock tree takes
    set derate(early,$corner) 1.0
    set derate(late,$corner) 1.0
    set channel [open [need $folder/effective.sdc] r]
    foreach line [split [read $channel] \n] {
        if {![string match set_timing_derate* $line] || [string match {*\[*} $line]} continue
        if {![regexp {^set_timing_derate((?: -(?:cell_delay|net_delay))*) -(early|late) ([0-9.]+)$} $line -> kinds side value]} {
            fail "$folder/effective.sdc: cannot read '$line'"
            continue
        }
        if {$kinds ne ""} {
            fail "$folder/effective.sdc: cells and nets differ in derate ('$line'), so the reference arrival is not known"
            continue
        }
        set derate($side,$corner) $value
    }
    close $channel
}
if {$failures > $earlier} { finish }

# top slacks of one port
proc top_slack {port direction side corner} {
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $where $port -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# interfaces
set interfaces {
    "dot_in inputs" input core_clk {dot_in_valid dot_in_data dot_in_last}
    "dot_in_ready" output core_clk {dot_in_ready}
    "dot_out outputs" output core_clk {dot_out_valid dot_out_data dot_out_last}
    "dot_out_ready" input core_clk {dot_out_ready}
    "cfg inputs" input reg_clk {cfg_req cfg_we cfg_addr cfg_wdata}
    "cfg outputs" output reg_clk {cfg_ack cfg_rdata}
}
set results {}
foreach {label direction clock bases} $interfaces {
    set members [lmap port [get_ports *] {
        if {[regsub {\[[0-9]+\]$} [get_full_name $port] {}] ni $bases} continue
        set port
    }]
    foreach corner $corners {
        foreach side {max min} check {setup hold} {
            set top_worst ""
            set block_worst ""
            set untimed {}
            foreach port $members {
                set name [get_full_name $port]
                set top [top_slack $port $direction $side $corner]
                if {[info exists block($corner,$side,$name)]} {
                    set value $block($corner,$side,$name)
                    if {$block_worst eq "" || $value < $block_worst} { set block_worst $value }
                    if {$top eq ""} { lappend untimed $name }
                }
                if {$top ne "" && ($top_worst eq "" || $top < $top_worst)} { set top_worst $top }
            }
            foreach name $untimed {
                fail "$name has no $check check at $corner at the top, though the block's sign-off times it"
            }
            if {$block_worst eq ""} {
                fail "the sign-off output holds no $check slack of $label at $corner"
                continue
            }
            if {$top_worst eq ""} {
                fail "$label: no $check path at $corner at the top"
                continue
            }

            # The port delays carry the slow corner's mean arrival in -max and the fast one's
            # in -min. The block's own delays count from its reference register, which is
            # late in setup and early in hold.
            set reference [expr {$arrival($clock,$corner) * ($side eq "max" ? $derate(late,$corner) : $derate(early,$corner))}]
            set applied [expr {$side eq "max" ? $mean($clock,$slow) : $mean($clock,$fast)}]
            set offset [expr {($direction eq "input") == ($side eq "max") ? $reference - $applied : $applied - $reference}]
            set expected [expr {$block_worst + $offset}]
            set error [expr {$top_worst - $expected}]
            set text [format "%s, %s at %s: top %s ns, block %s ns and constraint offset %s, so %s expected; off by %s (tolerance %.3f)" \
                $label $check $corner [ns $top_worst] [ns $block_worst] [ns $offset] [ns $expected] [ns $error] $tolerance]
            if {abs($error) <= $tolerance} { pass $text } else { fail $text }
            lappend results [list $label $check $corner $top_worst $block_worst $offset $error]
        }
    }
}

set channel [open $::env(CHECK_DIR)/slacks.tsv w]
puts $channel [join {interface check corner top block offset error} \t]
foreach row $results {
    puts $channel [join [lmap value $row { if {[string is double -strict $value]} { format %.3f $value } else { set value } }] \t]
}
close $channel

finish

# Functional ECO on the routed database of the previous release. The patch (eco_cell,
# eco_connect and eco_root lines) comes from the changed cones of the resynthesized RTL.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# start state
set start_cells [llength [$block getInsts]]
set start_nets [llength [$block getNets]]
puts "eco: start with $start_cells cells and $start_nets nets"

# patch commands
proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master == "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

proc eco_net {reference} {
    global block eco_nets
    lassign $reference kind first second
    switch $kind {
        net {
            if {![info exists eco_nets($first)]} {
                set eco_nets($first) [odb::dbNet_create $block $first]
            }
            return $eco_nets($first)
        }
        pin {
            set inst [$block findInst $first]
            if {$inst == "NULL"} {
                error "eco: leaf cell $first is not in the layout"
            }
            set iterm [$inst findITerm $second]
            set net [$iterm getNet]
            if {$net == "NULL"} {
                set net [odb::dbNet_create $block "eco_leaf_[llength [array names ::eco_leaf_nets]]"]
                set ::eco_leaf_nets([$net getName]) 1
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm == "NULL"} {
                error "eco: port $first is not in the layout"
            }
            return [$bterm getNet]
        }
    }
    error "eco: unknown reference $reference"
}

set added {}
proc eco_cell {name master} {
    global block added
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    lappend added $inst
}

proc eco_connect {name pin args} {
    global block
    set inst [$block findInst $name]
    [$inst findITerm $pin] connect [eco_net $args]
}

set old_nets {}
set roots {}
proc eco_root {name pin args} {
    global block old_nets roots
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
        error "eco: root cell $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old != "NULL"} {
        lappend old_nets $old
        $iterm disconnect
    }
    set net [eco_net $args]
    $iterm connect $net
    lappend roots $inst
    puts "eco: root $name/$pin moved from [expr {$old == "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

source $::env(ECO_PATCH)
puts "eco: [llength $added] cells added at [llength $roots] roots"

# dead logic
# Old cone cells that drive nothing any more are removed, working back from the nets that
# the roots left, and so are the nets between them.
proc drives_something {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set pins_lost {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net == "NULL"} {
        continue
    }
    if {[drives_something $net]} {
        lappend pins_lost [$net getName]
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        lappend pins_lost [$net getName]
    }
}
puts "eco: [llength $removed] cells of dead logic removed"

# placement
# Fill cells are taken out, each new cell starts at the cell it drives in its cone or at the
# root, and only new cells move in legalization. Fill that no new cell overlaps is put back
# under its own name, and the gaps left are filled again.
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "sky130_fd_sc_hd__fill_*" [$master getName]]} {
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fillers] fill cells taken out"

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} {
        continue
    }
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}

proc load_location {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {$other != $inst && [$load isInputSignal] && [$other isPlaced]} {
                return [$other getLocation]
            }
        }
    }
    return {}
}

# cells are placed from the roots back, each at a load that is already placed
set waiting $added
while {[llength $waiting] > 0} {
    set next {}
    foreach inst $waiting {
        set location [load_location $inst]
        if {$location == {}} {
            lappend next $inst
            continue
        }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    if {[llength $next] == [llength $waiting]} {
        error "eco: [llength $next] new cells drive no placed cell"
    }
    set waiting $next
}

source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement -max_displacement {200 40}

# routing of the changed nets
# Each net whose pins changed loses its wires and gets new ones from the router, which may
# move neighbouring wires as well. The sign-off goals allow for that.
proc touched_nets {} {
    global added pins_lost block
    set nets [dict create]
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach name $pins_lost {
        set net [$block findNet $name]
        if {$net != "NULL"} {
            dict set nets $name $net
        }
    }
    return $nets
}

proc route_again {nets} {
    global_route -start_incremental
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire != "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
}

route_again [touched_nets]

# The new cones hang on nets that repair sized for their old loads, some of them far from
# the roots. Repair on the global routes may buffer those nets and size the new cells, but
# every cell of the start keeps its master.
estimate_parasitics -global_routing
set_dont_touch [get_cells *]
unset_dont_touch [get_cells -quiet [lmap inst $added {$inst getName}]]
set before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -sequence "size,buffer" -skip_last_gasp -skip_gate_cloning -skip_pin_swap
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIRM FIXED COVER} && [lsearch -exact $added $inst] < 0} {
        lappend added $inst
    }
}
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added by repair"
detailed_placement -max_displacement {200 40}
global_route -end_incremental
unset_dont_touch [get_cells *]
check_placement -verbose
route_again [touched_nets]

foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}

set new_boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set kept 0
foreach entry $fillers {
    lassign $entry name master x y orient
    set width [[eco_master $master] getWidth]
    set height [[eco_master $master] getHeight]
    set clear 1
    foreach box $new_boxes {
        lassign $box left bottom right top
        if {$x < $right && $x + $width > $left && $y < $top && $y + $height > $bottom} {
            set clear 0
            break
        }
    }
    if {!$clear} {
        continue
    }
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
}
puts "eco: [expr {[llength $fillers] - $kept}] fill cells dropped under new cells, $kept put back"
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set reroute [touched_nets]
puts "eco: [dict size $reroute] nets routed again"
set channel [open $report_dir/eco_nets.txt w]
foreach name [lsort [dict keys $reroute]] {
    puts $channel $name
}
close $channel

estimate_parasitics -global_routing
set channel [open $report_dir/eco_timing.rpt w]
foreach corner $::env(CORNERS) {
    puts $channel [format "%s setup_wns %.3f hold_wns %.3f" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $channel
report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $report_dir/eco_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $report_dir/eco_timing.rpt
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 3 >> $report_dir/eco_timing.rpt

# Antennas are repaired where the detailed routes break the rule, and those nets routed again.
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $report_dir/eco_antennas_$round.rpt]
    puts "eco: antenna round $round, $violations nets over the rule"
    if {$violations == 0} {
        break
    }
    repair_antennas
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
}

# record
set channel [open $report_dir/eco_cells.txt w]
puts $channel "added [llength $added]"
foreach inst $added {
    puts $channel "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $channel "removed [llength $removed]"
foreach entry $removed {
    puts $channel "  $entry"
}
close $channel

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

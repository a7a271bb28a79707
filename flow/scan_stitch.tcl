# A flip-flop whose output feeds only the data input of another one on the same clock keeps
# that one as its successor, so a synchronizer's first stage is always followed by its
# second stage and never ends a chain.

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 8
set stripe [ord::microns_to_dbu 40]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {clkp_[0-9]+$} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)[a-z]*_[0-9]+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc is_scan_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

# flip-flops by clock
set domains [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        utl::error FLW 301 "[$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend domains $root $inst
    set domain($inst) $root
}

# successors: Q feeds nothing but D of one flip-flop on the same clock
foreach {clock flops} $domains {
    foreach inst $flops {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop $next]} continue
        if {$domain($next) ne $clock || [info exists predecessor($next)] || $next eq $inst} continue
        set successor($inst) $next
        set predecessor($next) $inst
    }
}

# segments start where no predecessor is; rings are cut at one flip-flop
proc segment_from {inst} {
    upvar successor successor seen seen
    set segment {}
    while {![info exists seen($inst)]} {
        set seen($inst) 1
        lappend segment $inst
        if {![info exists successor($inst)]} break
        set inst $successor($inst)
    }
    return $segment
}

# serpentine order over stripes of the core, from the south
proc snake_key {inst} {
    upvar stripe stripe
    lassign [$inst getLocation] x y
    set band [expr {$y / $stripe}]
    expr {$band * 100000000 + ($band % 2 ? 50000000 - $x : $x)}
}

proc split_chains {flops count} {
    upvar predecessor predecessor successor successor seen seen stripe stripe
    set segments {}
    foreach inst $flops {
        if {![info exists predecessor($inst)]} { lappend segments [segment_from $inst] }
    }
    foreach inst $flops {
        if {![info exists seen($inst)]} { lappend segments [segment_from $inst] }
    }
    set keyed [lmap segment $segments { list [snake_key [lindex $segment 0]] $segment }]
    set chains {}
    set chain {}
    set done 0
    foreach entry [lsort -integer -index 0 $keyed] {
        set segment [lindex $entry 1]
        lappend chain {*}$segment
        incr done [llength $segment]
        if {[llength $chains] < $count - 1 && $done >= ([llength $chains] + 1) * [llength $flops] / double($count)} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

set chains [concat [split_chains [dict get $domains core_clk] $core_chains] \
    [split_chains [dict get $domains reg_clk] 1]]
foreach chain $chains {
    if {[llength $chain] == 0} {
        utl::error FLW 302 "a scan chain came out empty"
    }
}

proc output_net {inst} {
    upvar block block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    upvar block block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# wiring: scan_in[i], then Q to SCD along the chain, then scan_out[i]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
set index 0
foreach chain $chains {
    set net [port_net "scan_in\[$index\]"]
    set position 0
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        puts $report "$index\t$position\t[$inst getName]\t$domain($inst)"
        set net [output_net $inst]
        incr position
    }

    set out [$block findBTerm "scan_out\[$index\]"]
    set tie [$out getNet]
    if {$tie ne "NULL"} {
        $out disconnect
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { set tie_cell [$iterm getInst] }
        }
        set unused 1
        foreach iterm [$tie getITerms] {
            if {[$iterm isInputSignal]} { set unused 0 }
        }
        if {$unused && [llength [$tie getBTerms]] == 0} {
            odb::dbNet_destroy $tie
            set loaded 0
            foreach iterm [$tie_cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set loaded 1 }
            }
            if {!$loaded} { odb::dbInst_destroy $tie_cell }
        }
    }
    # a net already on another port gets a buffer, so that no net joins two ports
    if {[llength [$net getBTerms]] > 0} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_net_$index"]
        [$buffer findITerm X] connect $net
        lassign [[lindex $chain end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    $out connect $net
    puts "scan: chain $index has [llength $chain] flip-flops on $domain([lindex $chain 0])"
    incr index
}
close $report

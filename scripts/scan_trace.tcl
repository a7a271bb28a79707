set failures 0
proc fail {text} {
    upvar #0 failures failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} {
    puts "ok: $text"
}

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design dot_id_decoder
set block [ord::get_db_block]

# names as the netlist spells them, without the escapes
proc name {object} {
    string map {\\ {}} [$object getName]
}

# cell classes
proc is_buffer {master} {
    regexp {__(buf|clkbuf|bufbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} $master
}
proc is_inverter {master} {
    regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master
}
proc is_clock_gate {master} {
    regexp {__s?dlclkp_[0-9]+$} $master
}
proc is_scan_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}
proc is_sequential {inst} {
    foreach pin {CLK CLK_N GATE GATE_N} {
        if {[$inst findITerm $pin] ne "NULL"} { return 1 }
    }
    return 0
}

# loads of a net through buffers and inverters, as {pin inverted} pairs; a port load is
# {port:NAME inverted}
proc reach {net inverted} {
    set found {}
    set pending [list $net $inverted]
    set visited {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        if {$net eq "NULL" || [dict exists $visited $net]} continue
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found "port:[$bterm getName]" $inverted
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[is_buffer $master] || [is_inverter $master]} {
                set flip [expr {$inverted ^ [is_inverter $master]}]
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet] $flip
                    }
                }
            } else {
                lappend found $iterm $inverted
            }
        }
    }
    return $found
}

# driver of a net traced back through buffers, inverters and clock gates; returns
# {port inverted} or {inst inverted} of the first other driver
proc source_of {net {through_gates 0}} {
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return [list "" $inverted] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list "port:[$bterm getName]" $inverted] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list "" $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $master] || [is_inverter $master]} {
            set inverted [expr {$inverted ^ [is_inverter $master]}]
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [is_clock_gate $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list $inst $inverted]
        }
    }
    return [list "" $inverted]
}

# register classes
set flops {}
set plain {}
set first_stages {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        lappend flops $inst
        if {[regexp {(^|\.)first_stage(\$|\[|$)} [name $inst]]} {
            dict set first_stages $inst 1
        }
    } elseif {[is_sequential $inst] && ![is_clock_gate $master]} {
        lappend plain $inst
    }
}
if {[llength $flops] == 0} {
    fail "the netlist holds no scan flip-flop"
}
if {[llength $plain]} {
    fail "[llength $plain] registers have no scan input, such as [name [lindex $plain 0]]"
} else {
    pass "every one of [llength $flops] registers is a scan flip-flop"
}
if {[dict size $first_stages] == 0} {
    fail "no synchronizer first stage found by name"
}

# scan enable and clock of every scan flip-flop
set unenabled {}
foreach inst $flops {
    lassign [source_of [[$inst findITerm SCE] getNet]] root inverted
    if {$root ne "port:scan_en" || $inverted} {
        lappend unenabled $inst
    }
    lassign [source_of [[$inst findITerm CLK] getNet] 1] root inverted
    set clock($inst) [expr {$inverted ? "~" : ""}][string range $root 5 end]
}
if {[llength $unenabled]} {
    fail "[llength $unenabled] scan flip-flops take SCE from elsewhere than scan_en, such as [name [lindex $unenabled 0]]"
} else {
    pass "every scan flip-flop takes SCE from scan_en"
}

# chains, from each scan_in to its scan_out
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if {$chain_count == 0} {
    fail "the netlist has no scan_in port"
}
set lengths_file [open $::env(CHAIN_LENGTHS) w]
set on_chain {}
set synchronizer_ends 0
for {set index 0} {$index < $chain_count} {incr index} {
    set wanted [expr {$index < $chain_count - 1 ? "core_clk" : "reg_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set inverted 0
    set length 0
    set previous ""
    set complete 0
    set clocks {}
    while 1 {
        set scan_loads {}
        set ports {}
        foreach {load flip} [reach $net $inverted] {
            if {[string match port:* $load]} {
                lappend ports [string range $load 5 end] $flip
            } elseif {[[$load getMTerm] getName] eq "SCD" && [is_scan_flop [$load getInst]]} {
                lappend scan_loads [$load getInst] $flip
            }
        }
        set scan_ports [lsearch -all -inline [dict keys $ports] scan_out*]
        if {[llength $scan_loads] + [llength $scan_ports] > 2} {
            fail "chain $index forks after $length flip-flops"
            break
        }
        if {[llength $scan_ports]} {
            set port [lindex $scan_ports 0]
            if {$port ne "scan_out\[$index\]"} {
                fail "chain $index ends on $port"
            } else {
                set inverted [dict get $ports $port]
                set complete 1
            }
            break
        }
        if {[llength $scan_loads] == 0} {
            fail "chain $index stops after $length flip-flops without reaching scan_out\[$index\]"
            break
        }
        lassign $scan_loads inst inverted
        if {[dict exists $on_chain $inst]} {
            fail "chain $index reaches [name $inst] a second time, which is on chain [dict get $on_chain $inst]"
            break
        }
        dict set on_chain $inst $index
        dict set clocks $clock($inst) 1
        incr length
        set previous $inst
        set net [[$inst findITerm Q] getNet]
    }

    if {$length && [dict keys $clocks] ne [list $wanted]} {
        fail "chain $index runs on [join [dict keys $clocks] {, }] where it should run on $wanted alone"
        set complete 0
    }
    if {$previous ne "" && [dict exists $first_stages $previous]} {
        fail "chain $index ends on synchronizer first stage [name $previous]"
        set complete 0
        incr synchronizer_ends
    }
    if {$complete} {
        pass "chain $index: $length flip-flops on $wanted, [expr {$inverted ? {inverting} : {not inverting}}], last [name $previous]"
        puts $lengths_file "$index $length $inverted"
    } else {
        puts $lengths_file "$index -1 0"
    }
}
close $lengths_file

set off_chain [expr {[llength $flops] - [dict size $on_chain]}]
if {$off_chain} {
    foreach inst $flops {
        if {![dict exists $on_chain $inst]} {
            set example [name $inst]
            break
        }
    }
    fail "$off_chain scan flip-flops stand on no chain, such as $example"
} else {
    pass "every one of [llength $flops] scan flip-flops stands on exactly one chain"
}
if {!$synchronizer_ends} {
    pass "[dict size $first_stages] synchronizer first stages, none at the end of a chain"
}

puts "scan_trace: $failures failures"
exit [expr {$failures > 0}]

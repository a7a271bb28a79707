# Clock gate clones of the layout are folded back into their gate before the equivalence
# check, which pairs each gate of the RTL with one cell. A clone folds only where its enable,
# test enable and clock come from the same sources as its gate's, through buffers.
proc source_through_buffers {net} {
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port:[$bterm getName] $inverted] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none $inverted] }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {__(clk)?(buf|bufbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[regexp {__((clk)?inv(lp)?|bufinv)_[0-9]+$} $master]} {
            set inverted [expr {!$inverted}]
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return [list [[$driver getInst] getName]/[[$driver getMTerm] getName] $inverted]
        }
    }
    list none $inverted
}

set block [ord::get_db_block]
set folded 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> gate_name]} continue
    if {![regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]]} continue
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "clock gate clone [$inst getName] has no gate $gate_name"
    }
    foreach pin {GATE SCE CLK} {
        set clone_source [source_through_buffers [[$inst findITerm $pin] getNet]]
        set gate_source [source_through_buffers [[$gate findITerm $pin] getNet]]
        if {$clone_source ne $gate_source || [lindex $clone_source 0] eq "none"} {
            error "clock gate clone [$inst getName] takes $pin from $clone_source, its gate from $gate_source"
        }
    }
    set net [[$inst findITerm GCLK] getNet]
    set target [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $target
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr folded
}
puts "folded $folded clock gate clones into their gates"

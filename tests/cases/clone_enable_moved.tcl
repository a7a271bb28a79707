# one clock gate clone takes its enable from another net: GATE of the first clone by name
# moves to the enable of the first other clock gate by name
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

set clones {}
set gates {}
foreach inst [$block getInsts] {
    if {![regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]]} continue
    if {[regexp {_clone[0-9]+$} [$inst getName]]} {
        lappend clones [$inst getName]
    } else {
        lappend gates [$inst getName]
    }
}
if {[llength $clones] == 0} {
    error "the layout holds no clock gate clone"
}
set clone [$block findInst [lindex [lsort $clones] 0]]
regexp {^(.*)_clone[0-9]+$} [$clone getName] -> gate_name
set enable [[$clone findITerm GATE] getNet]

set other ""
foreach name [lsort $gates] {
    set net [[[$block findInst $name] findITerm GATE] getNet]
    if {$name ne $gate_name && $net ne "NULL" && $net ne $enable} {
        set other $net
        break
    }
}
if {$other eq ""} {
    error "no other clock gate has an enable of its own"
}
[$clone findITerm GATE] disconnect
[$clone findITerm GATE] connect $other
puts "moved [$clone getName] GATE from [$enable getName] to [$other getName], the enable of $name"
write_db $::env(CASE_OUT)

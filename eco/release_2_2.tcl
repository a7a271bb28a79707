# Release 2.2 on the routed layout of 2.1: the second-candidate claim also needs
# max(1, confidence >> 1) >= CONF_MIN, built from spare cells with metal and vias alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
set start_cells [llength [$block getInsts]]

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the start layout"
    }
    return $net
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the start layout"
    }
    return $inst
}

# every net whose pins change is routed again, and a net that loses a pin loses its wires too
set ::touched [dict create]
set ::cut [dict create]
set ::used [dict create]

proc eco_connect {inst_name pin net} {
    set inst [eco_find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set ::touched [$old getName] 1
        dict set ::cut [$old getName] 1
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set ::touched [$net getName] 1
    if {[string match "spare_*" $inst_name]} {
        dict set ::used $inst_name 1
    }
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

proc spare_high {cluster} {
    eco_find_net spare_${cluster}_high
}

# confidence_min from cfg_regs to relaxation
# The register sits about 1,000 um west of the decide stage. Each bit is carried by a spare
# repeater in every cluster of the middle channel, 138 um apart, so that every stage drives
# a short wire, and the taps on the register outputs reach only the first cluster, 60 to
# 70 um away. Bit 3 is tapped at the register too, not behind the buffer that repair put on
# it: that buffer's net runs on met4, which the patch leaves alone. A buffer in one stage sets
# the polarity that each bit needs at the comparison.
set carried {}
foreach bit {0 1 2 3} {
    lappend carried [eco_find_net "u_cfg_regs.confidence_min\[$bit\]"]
}

set stages {
    22 {inv_0 buf_0 inv_1 nand2_0}
    23 {inv_0 inv_1 nand2_0 buf_0}
    24 {inv_0 inv_1 nand2_0 nand2_1}
    25 {inv_0 inv_1 nand2_0 nand2_1}
    26 {inv_0 inv_1 nand2_0 nand2_1}
    27 {inv_0 inv_1 nand2_0 nand2_1}
    28 {inv_0 inv_1 nand2_0 nand2_1}
    29 {inv_0 inv_1}
}
foreach {cluster cells} $stages {
    set next $carried
    foreach bit {0 1 2 3} cell $cells {
        if {$cell eq ""} continue
        set inst spare_${cluster}_$cell
        set net [eco_new_net eco_confidence_min${bit}_$cluster]
        eco_connect $inst A [lindex $carried $bit]
        if {[string match "nand2_*" $cell]} {
            eco_connect $inst B [spare_high $cluster]
        }
        eco_connect $inst [expr {[string match "buf_*" $cell] ? "X" : "Y"}] $net
        lset next $bit $net
    }
    set carried $next
}
lassign $carried minimum0 minimum1_n minimum2_n minimum3

# comparison with the decide stage's confidence
# With c = confidence[3:1], m = confidence_min and t = max(1, c), the claim needs
# m[3] = 0 and m[2:0] <= t. The decide registers are early, so the comparison is built from
# the bottom bit up as m[k:0] > t[k:0] = MAJ(m[k], ~t[k], m[k-1:0] > t[k-1:0]), each majority
# from two simple gates and an AOI or OAI, which keeps the late confidence_min to six gates.
# Cluster 30, about 100 um from the decide registers, takes every tap on them.
set confidence1 [eco_find_net "u_relaxation.decide\[1\]"]
set confidence2 [eco_find_net "u_relaxation.decide\[2\]"]
set confidence3 [eco_find_net "u_relaxation.decide\[3\]"]

set confidence_low [eco_new_net eco_confidence_low]
eco_connect spare_30_nor2_0 A $confidence3
eco_connect spare_30_nor2_0 B $confidence2
eco_connect spare_30_nor2_0 Y $confidence_low

set threshold0_n [eco_new_net eco_threshold0_n]
eco_connect spare_30_nor2_1 A $confidence1
eco_connect spare_30_nor2_1 B $confidence_low
eco_connect spare_30_nor2_1 Y $threshold0_n

set above0_n [eco_new_net eco_above0_n]
eco_connect spare_30_nand2_0 A $minimum0
eco_connect spare_30_nand2_0 B $threshold0_n
eco_connect spare_30_nand2_0 Y $above0_n

set above1_a [eco_new_net eco_above1_a]
eco_connect spare_30_nand2_1 A $minimum1_n
eco_connect spare_30_nand2_1 B $confidence2
eco_connect spare_30_nand2_1 Y $above1_a

set above1_b [eco_new_net eco_above1_b]
eco_connect spare_30_o21ai_0 A1 $minimum1_n
eco_connect spare_30_o21ai_0 A2 $confidence2
eco_connect spare_30_o21ai_0 B1 $above0_n
eco_connect spare_30_o21ai_0 Y $above1_b

set above1_n [eco_new_net eco_above1_n]
eco_connect spare_30_nand2_2 A $above1_a
eco_connect spare_30_nand2_2 B $above1_b
eco_connect spare_30_nand2_2 Y $above1_n

set confidence3_copy [eco_new_net eco_confidence3]
eco_connect spare_30_buf_0 A $confidence3
eco_connect spare_30_buf_0 X $confidence3_copy

set above2_a [eco_new_net eco_above2_a]
eco_connect spare_29_nor2_0 A $minimum2_n
eco_connect spare_29_nor2_0 B $confidence3_copy
eco_connect spare_29_nor2_0 Y $above2_a

set above2_b [eco_new_net eco_above2_b]
eco_connect spare_29_a21oi_0 A1 $minimum2_n
eco_connect spare_29_a21oi_0 A2 $confidence3_copy
eco_connect spare_29_a21oi_0 B1 $above1_n
eco_connect spare_29_a21oi_0 Y $above2_b

set above2_n [eco_new_net eco_above2_n]
eco_connect spare_29_nor2_1 A $above2_a
eco_connect spare_29_nor2_1 B $above2_b
eco_connect spare_29_nor2_1 Y $above2_n

# claim gate
# decide.entry.second_supported reaches the claim logic through two inverters that repair
# placed. The gate takes the output of the first, a stronger driver than the register, and
# drives the second in its place through the cluster's buffer, so the scan path from the
# register is left as it was.
set supported [eco_find_net "u_relaxation.decide\[4\]"]
set inverted {}
foreach iterm [$supported getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {__inv_[0-9]+$} $master]} {
        lappend inverted [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {[llength $inverted] != 1} {
    error "eco: expected one inverter on decide.entry.second_supported, found [llength $inverted]"
}
set supported_n [lindex $inverted 0]
set claim_loads {}
foreach iterm [$supported_n getITerms] {
    if {[$iterm isInputSignal]} {
        lappend claim_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
}

set allowed [eco_new_net eco_second_allowed]
eco_connect spare_29_nor2_2 A $supported_n
eco_connect spare_29_nor2_2 B $minimum3
eco_connect spare_29_nor2_2 Y $allowed

set claim_n [eco_new_net eco_second_claim_n]
eco_connect spare_29_nand2_0 A $above2_n
eco_connect spare_29_nand2_0 B $allowed
eco_connect spare_29_nand2_0 Y $claim_n

set supported_claim [eco_new_net eco_second_supported_n]
eco_connect spare_29_buf_0 A $claim_n
eco_connect spare_29_buf_0 X $supported_claim
foreach load $claim_loads {
    eco_connect {*}$load $supported_claim
}

# metal revision 0x02
# Bit 0 leaves the HI output of its tie cell for LO, and bit 1 leaves LO for HI.
foreach {bit from to} {0 HI LO 1 LO HI} {
    set tie [eco_find_inst "u_cfg_regs.u_metal_revision.g_bit\[$bit\].u_tie"]
    set from_net [[$tie findITerm $from] getNet]
    set to_net [[$tie findITerm $to] getNet]
    set loads [lmap iterm [$from_net getITerms] {
        expr {[$iterm isInputSignal] ? [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] : [continue]}
    }]
    if {[llength $loads] == 0} {
        error "eco: revision bit $bit takes nothing from $from"
    }
    foreach load $loads {
        eco_connect {*}$load $to_net
    }
    dict set ::touched [$from_net getName] 1
}

# nothing placed changes
if {[llength [$block getInsts]] != $start_cells} {
    error "eco: the cell count changed from $start_cells to [llength [$block getInsts]]"
}

# spare map
set map [open $::env(ECO_MAP) w]
puts $map "# generated by make r22-eco (eco/release_2_2.tcl) from the routed layout of release 2.1"
puts $map [join {instance kind x_um y_um orient pin net tie} "\t"]
foreach name [lsort -dictionary [dict keys $::used]] {
    set inst [eco_find_inst $name]
    lassign [$inst getLocation] x y
    regexp {^(spare_[0-9]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ ""} [$net getName]]}]
        set tie [expr {$net_name eq "${cluster}_high" ? "HI" : ($net_name eq "${cluster}_low" ? "LO" : "-")}]
        puts $map [join [list $name [[$inst getMaster] getName] [format %.3f [ord::dbu_to_microns $x]] \
            [format %.3f [ord::dbu_to_microns $y]] [$inst getOrient] [$mterm getName] $net_name $tie] "\t"]
    }
}
close $map
puts "eco: [dict size $::used] spare cells used, [dict size $::touched] nets touched"

set list [open $out_dir/touched_nets.txt w]
puts $list [join [lsort -dictionary [dict keys $::touched]] "\n"]
close $list

# Nets that only gain a pin keep their wires, and the router adds the branch to them. A net
# that lost a pin is routed anew, since its wire still reaches that pin.
foreach name [dict keys $::cut] {
    set net [eco_find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set list [open $out_dir/cut_nets.txt w]
puts $list [join [lsort -dictionary [dict keys $::cut]] "\n"]
close $list
puts "eco: [dict size $::cut] nets lose a pin and are routed anew"
write_def $out_dir/patched.def
write_db $out_dir/patched.odb

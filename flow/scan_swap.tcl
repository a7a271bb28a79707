# SCD stays open until the chains are stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    utl::error FLW 201 "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$old_master getName] -> base]} continue
    set new_master [$db findMaster sky130_fd_sc_hd__s$base]
    if {$new_master eq "NULL"} {
        utl::error FLW 202 "[$old_master getName] has no scan twin"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
}

puts "scan: $swapped flip-flops swapped to their scan twins"

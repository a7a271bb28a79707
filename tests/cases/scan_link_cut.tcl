# one link of a scan chain cut: the first scan flip-flop by name whose scan input comes
# straight from another one's Q takes a tie-low instead
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_verilog $::env(CASE_NETLIST)
link_design dot_id_decoder
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set flops [$inst getName] $inst
    }
}
set cut ""
foreach name [lsort [dict keys $flops]] {
    set inst [dict get $flops $name]
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" \
                && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            set cut $inst
            set from [$iterm getInst]
        }
    }
    if {$cut ne ""} break
}
if {$cut eq ""} {
    puts "no flip-flop-to-flip-flop scan link found"
    exit 1
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] case_tie]
set low [odb::dbNet_create $block case_scan_low]
[$tie findITerm LO] connect $low
[$cut findITerm SCD] disconnect
[$cut findITerm SCD] connect $low
puts "cut the scan link from [string map {\\ {}} [$from getName]] to [string map {\\ {}} [$cut getName]]"

file mkdir [file dirname $::env(CASE_OUT)]
write_verilog $::env(CASE_OUT)

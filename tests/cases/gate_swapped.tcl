# one two-input AND of the routed block becomes an OR
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set swapped ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_1"} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__or2_1]
        set swapped [$inst getName]
        break
    }
}
if {$swapped eq ""} {
    puts "no sky130_fd_sc_hd__and2_1 to swap"
    exit 1
}
puts "swapped $swapped to sky130_fd_sc_hd__or2_1"
write_db $::env(CASE_OUT)

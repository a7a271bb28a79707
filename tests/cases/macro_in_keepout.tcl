# u_store_1's SRAM moved south into the keep-out
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {(?:^|[./])u_store_1[./]u_sram$} [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [ord::microns_to_dbu 100]
        $inst setPlacementStatus FIRM
    }
}
file mkdir [file dirname $::env(CASE_OUT)]
write_def $::env(CASE_OUT)

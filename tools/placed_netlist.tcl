# The scan outputs go, because the RTL ties them low and the reference leaves them out.
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# clock gate clones folded back into their gates, where the layout has any
source scripts/fold_gate_clones.tcl

write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST_OUT)

# the clone fold of the equivalence netlist on its own, without the netlist
read_db $::env(NETLIST_ODB)
source scripts/fold_gate_clones.tcl

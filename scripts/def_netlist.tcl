# taps are left out, because they carry no logic and no simulation model
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST_OUT)

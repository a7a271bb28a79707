# the register behind dot_out_valid loses its reset: RESET_B is tied high. The path to the port
# can hold buffers and inverter pairs from the repair.
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_verilog $::env(CASE_NETLIST)
link_design dot_id_decoder
set block [ord::get_db_block]

set net [[$block findBTerm dot_out_valid] getNet]
set register ""
for {set depth 0} {$depth < 16 && $register eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[$driver findITerm RESET_B] ne "NULL"} {
        set register $driver
    } elseif {[regexp {__(buf|bufinv|clkbuf|inv|clkinv)_} [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    } else {
        break
    }
}
if {$register eq ""} {
    puts "no register with RESET_B drives dot_out_valid"
    exit 1
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] case_tie]
set high [odb::dbNet_create $block case_reset_high]
[$tie findITerm HI] connect $high
[$register findITerm RESET_B] disconnect
[$register findITerm RESET_B] connect $high
puts "removed the reset of [string map {\\ {}} [$register getName]]"

file mkdir [file dirname $::env(CASE_OUT)]
write_verilog $::env(CASE_OUT)

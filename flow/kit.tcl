set kit_dir [lindex $argv 0]
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_root $::env(PDK_ROOT)/$::env(PDK)/libs.ref/sky130_sram_macros
file mkdir $kit_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# liberty without the 0.04 ns pin slew limit
# The limit sits on the address and mask buses, and no cell of the library meets it. The
# constraints hold those pins to a limit of their own.
set liberty [read_text $sram_root/lib/${sram_master}_TT_1p8V_25C.lib]
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $liberty {} liberty]
if {$removed == 0} {
    error "no 0.04 ns max_transition found in the $sram_master view"
}
write_text $kit_dir/${sram_master}_TT_1p8V_25C.lib $liberty

# LEF with an antenna gate area on every input pin
# The kit's abstract has no antenna values, so the router would see nothing to protect.
set lef [read_text $sram_root/lef/$sram_master.lef]
set inputs [regsub -all {(PIN \S+\s+DIRECTION INPUT ;)} $lef "\\1\n      ANTENNAGATEAREA 0.06 ;" lef]
if {$inputs == 0} {
    error "no input pins found in the $sram_master abstract"
}
write_text $kit_dir/$sram_master.lef $lef

# timing model for simulation and equivalence
file copy -force $sram_root/verilog/$sram_master.v $kit_dir/$sram_master.v

puts "kit: $removed slew limits removed, $inputs input pins given an antenna gate area"

# Every SRAM input pin but the clocks gets a buffer of its own just outside the halo, so
# that its final driver stands within 20 um of it. The buffer and its short net are kept
# from repair, which would otherwise remove the buffer or pad hold behind it.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set offset [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]

set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        # outside the macro edge that the pin lies on
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$pin yMin] <= [$macro yMin]} {
            set y [expr {[$macro yMin] - $offset}]
        } elseif {[$pin yMax] >= [$macro yMax]} {
            set y [expr {[$macro yMax] + $offset}]
        } elseif {[$pin xMin] <= [$macro xMin]} {
            set x [expr {[$macro xMin] - $offset}]
        } else {
            set x [expr {[$macro xMax] + $offset}]
        }

        set name "sram_pin_buffer_$count"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set output [odb::dbNet_create $block "sram_pin_net_$count"]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $iterm connect $output
        $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets "sram_pin_net_$count"]
        incr count
    }
}
global_connect
puts "sram pins: $count input pins buffered beside their macros"

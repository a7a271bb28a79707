# Every SRAM input pin but the clocks gets a buffer of its own just outside the halo, so
# that its final driver stands within 20 um of it. The buffer and its short net are kept
# from repair, which would otherwise remove the buffer or pad hold behind it.
# Each buffer is put on the free site nearest to its spot, 2 um outside the halo at the pin,
# and fixed there. Left to the legalizer among the logic that global placement had packed
# against the macro, two buffers on the dot store's east edges were pushed 14 um away, and
# their pins' drivers stood 20.7 and 22.5 um off (release 1.0 build, CI floorplan check).

# The hook is sourced inside a procedure, so what free_site shares is global.
global sram_rows sram_held sram_buffer_width
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set sram_buffer_width [$buffer_master getWidth]
set offset [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]

# rows by their lower edge, and the spans that fixed cells (taps) already hold in each
set sram_rows {}
foreach row [$block getRows] {
    dict lappend sram_rows [[$row getBBox] yMin] $row
}
set sram_held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set box [$inst getBBox]
    dict lappend sram_held [$box yMin] [list [$box xMin] [$box xMax]]
}

# the lower left corner of the free site nearest to (x, y) for a buffer, or an error
proc free_site {x y} {
    upvar #0 sram_rows rows sram_held held sram_buffer_width width
    set best ""
    dict for {bottom row_list} $rows {
        set dy [expr {abs($bottom - $y)}]
        if {$dy > 8000} continue
        foreach row $row_list {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set spans [expr {[dict exists $held $bottom] ? [dict get $held $bottom] : {}}]
            set first [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
            for {set step 0} {$step < 40} {incr step} {
                foreach left [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
                    if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
                    set clear 1
                    foreach span $spans {
                        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set clear 0; break }
                    }
                    if {!$clear} continue
                    set cost [expr {abs($left - $x) + $dy}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $left $bottom [$row getOrient]]
                    }
                }
            }
        }
    }
    if {$best eq ""} { error "no free site within reach of ($x, $y) for an SRAM pin buffer" }
    dict lappend held [lindex $best 2] [list [lindex $best 1] [expr {[lindex $best 1] + $width}]]
    return [lrange $best 1 end]
}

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
        lassign [free_site [expr {$x - $sram_buffer_width / 2}] $y] left bottom orient
        $buffer setOrient $orient
        $buffer setLocation $left $bottom
        $buffer setPlacementStatus FIRM
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets "sram_pin_net_$count"]
        incr count
    }
}
global_connect
puts "sram pins: $count input pins buffered beside their macros, each fixed on a free site"

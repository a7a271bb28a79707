# Utilization counts standard cells, taps and macros over the core less the keep-out. The
# outline was solved for its target by this script until RTL freeze; make outline runs it still.

set block [ord::get_db_block]
set site_width 0.46
set row_height 2.72
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
# the margin is a whole number of sites across and of rows up
set margin_x [expr {$site_width * ceil($::env(FLOORPLAN_MARGIN) / $site_width - 1e-9)}]
set margin_y [expr {$row_height * ceil($::env(FLOORPLAN_MARGIN) / $row_height - 1e-9)}]

# flip-flops count at the area of the scan twins that replace them after the floorplan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# taps stand every twice the tap distance in each row that is not under a macro
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [ord::dbu_to_microns [$tap_master getWidth]]
set tap_share [expr {$tap_width / (2.0 * $::env(TAP_DISTANCE))}]
set free_area [expr {($cell_area + (1.0 - $tap_share) * $macro_area) / ($utilization - $tap_share)}]

# keep-out is the east half of the south quarter of the outline
proc free_core_area {die_height} {
    upvar aspect aspect margin_x margin_x margin_y margin_y
    set die_width [expr {$aspect * $die_height}]
    set core [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
    set keepout [expr {($die_width / 2 - $margin_x) * ($die_height / 4 - $margin_y)}]
    expr {$core - $keepout}
}

set low 100.0
set high 20000.0
while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    if {[free_core_area $middle] < $free_area} {
        set low $middle
    } else {
        set high $middle
    }
}

# snap the core to whole sites and rows
set rows [expr {int(ceil(($high - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil(($aspect * $high - 2 * $margin_x) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, tap share %.4f" $cell_area $macro_area $tap_share]
puts [format "outline: die %.2f x %.2f um, core %d rows of %d sites" $die_width $die_height $rows $sites]

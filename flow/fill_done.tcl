# The keep-out holds the chip's fuse bank, which routes on met1 to met4 there, so the block's
# density fill leaves it on those layers. Density is checked as a ceiling, which this only helps.
source flow/keepout.tcl
set block [ord::get_db_block]
lassign [keepout_box $block] left bottom right top
set removed 0
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {$layer ni {met1 met2 met3 met4}} continue
    set box [$fill getRect]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "fill: $removed met1 to met4 fill shapes removed from the keep-out"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

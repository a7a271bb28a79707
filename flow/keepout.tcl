# fuse-bank keep-out, the east half of the south quarter of the outline, on the row and site grid
proc keepout_box {block} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set site [expr {[ord::microns_to_dbu 0.46]}]
    set row [expr {[ord::microns_to_dbu 2.72]}]
    set left [expr {[$core xMin] + $site * round(([$die xMax] / 2.0 - [$core xMin]) / $site)}]
    set top [expr {[$core yMin] + $row * round(([$die yMax] / 4.0 - [$core yMin]) / $row)}]
    list $left [$die yMin] [$die xMax] $top
}

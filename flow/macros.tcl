# Port 0 of both rows faces the middle channel, so the north row stands R0 and the south
# row MX.

set block [ord::get_db_block]
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set half_gap 60.0
set pair_gap 100.0
set strip_above_keepout 80.0
set top_grid 6.9
set top_offset 0.8

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

# column and row of each wrapper
set column {b0_lo 0 b0_hi 1 b1_lo 2 b1_hi 3 b2_lo 0 b2_hi 1 b3_lo 2 b3_hi 3 0 4 1 4}
set north {b0_lo 1 b0_hi 1 b1_lo 1 b1_hi 1 b2_lo 0 b2_hi 0 b3_lo 0 b3_hi 0 0 1 1 0}

set placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp {(?:^|[./])u_pattern_(b[0-3]_(?:lo|hi))[./]u_sram$} $name -> key]
            && ![regexp {(?:^|[./])u_store_([01])[./]u_sram$} $name -> key]} {
        utl::error FLW 101 "SRAM $name belongs to no known wrapper"
    }
    if {[dict exists $placed $key]} {
        utl::error FLW 102 "two SRAMs for the wrapper of $name"
    }
    dict set placed $key $inst
}
if {[dict size $placed] != 10} {
    utl::error FLW 103 "found [dict size $placed] SRAMs of $sram_master, expected 10"
}

set master [[dict get $placed 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# columns, with the west strip taking its share of what the array leaves free
set array_width [expr {5 * $width + 2 * $half_gap + 2 * $pair_gap}]
set spare [expr {$core_right - $core_left - $array_width}]
if {$spare < 0} {
    utl::error FLW 104 "the core is [format %.1f $spare] um too narrow for the SRAM array"
}
set west [expr {$core_left + $::env(MACRO_WEST_SHARE) * $spare}]
set west [expr {$core_left + 0.46 * round(($west - $core_left) / 0.46)}]
set column_x [list $west]
foreach gap [list $half_gap $pair_gap $half_gap $pair_gap] {
    lappend column_x [expr {[lindex $column_x end] + $width + $gap}]
}

# rows, with each top edge just above a line of the grid
proc top_edge_up {y} {
    upvar top_grid grid top_offset offset
    expr {$offset + $grid * ceil(($y - $offset) / $grid - 1e-9)}
}
proc top_edge_down {y} {
    upvar top_grid grid top_offset offset
    expr {$offset + $grid * floor(($y - $offset) / $grid + 1e-9)}
}
set keepout_top [expr {$die_height / 4}]
set south_top [top_edge_up [expr {$keepout_top + $strip_above_keepout + $height}]]
set channels [expr {$core_top - $south_top - $height}]
set north_top [top_edge_down [expr {$south_top + $::env(MACRO_MIDDLE_SHARE) * $channels + $height}]]
set row_y [list [expr {$south_top - $height}] [expr {$north_top - $height}]]
if {$north_top > $core_top} {
    utl::error FLW 105 "the core is too short for two SRAM rows"
}

dict for {key inst} $placed {
    set x [lindex $column_x [dict get $column $key]]
    set is_north [dict get $north $key]
    set y [lindex $row_y $is_north]
    set orientation [expr {$is_north ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

puts [format "macros: columns at %s um, rows at %.2f and %.2f um" \
    [join [lmap x $column_x {format %.2f $x}] ", "] {*}$row_y]

# gaps between macros
# The placer floods the gaps between macros from the channels, and the routes of both rows
# then overflow where the gaps open onto them. A soft blockage over each whole gap keeps
# global placement out, while repair can still put drivers beside the pins.
set halo $::env(MACRO_HALO)
foreach left_x [lrange $column_x 0 3] right_x [lrange $column_x 1 4] {
    set x1 [expr {$left_x + $width + $halo}]
    set x2 [expr {$right_x - $halo}]
    foreach y $row_y {
        create_blockage -region [list $x1 $y $x2 [expr {$y + $height}]] -soft
    }
}

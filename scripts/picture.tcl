foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# a routed picture keeps the signal and clock wires
set hidden {"Nets/Power" "Nets/Ground" "Instances/Physical/*"}
if {![info exists ::env(PICTURE_ROUTING)] || !$::env(PICTURE_ROUTING)} {
    lappend hidden "Nets/Signal" "Nets/Clock"
}
# a picture of some cells alone, such as the spare clusters: every other standard cell is
# dropped from this session, the macros stay, and each kept cell gets a met1 obstruction of 30 um
# around it, since cells are far below a pixel
# PICTURE_CELLS narrows the kept cells to those listed in the first column of a file, and
# PICTURE_NETS keeps the wires of the nets listed in a file and drops all others.
set block [ord::get_db_block]
proc listed {variable} {
    set names [dict create]
    set channel [open $::env($variable)]
    foreach line [split [read $channel] "\n"] {
        set name [lindex [split $line "\t"] 0]
        if {$name ne "" && ![string match "#*" $name]} {
            dict set names $name 1
        }
    }
    close $channel
    return $names
}
if {[info exists ::env(PICTURE_NETS)]} {
    set kept_nets [listed PICTURE_NETS]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $kept_nets [$net getName]]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
if {[info exists ::env(PICTURE_ONLY)]} {
    set kept_cells [expr {[info exists ::env(PICTURE_CELLS)] ? [listed PICTURE_CELLS] : {}}]
    set margin [ord::microns_to_dbu 15]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![string match $::env(PICTURE_ONLY) [$inst getName]]
            || ([info exists ::env(PICTURE_CELLS)] && ![dict exists $kept_cells [$inst getName]])} {
            odb::dbInst_destroy $inst
            continue
        }
        set box [$inst getBBox]
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer met1] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}

set options [concat {*}[lmap control $hidden { list -display_option [list $control false] }]]
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)

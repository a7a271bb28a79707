foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# a routed picture keeps the signal and clock wires
set hidden {"Nets/Power" "Nets/Ground" "Instances/Physical/*"}
if {![info exists ::env(PICTURE_ROUTING)] || !$::env(PICTURE_ROUTING)} {
    lappend hidden "Nets/Signal" "Nets/Clock"
}
set options [concat {*}[lmap control $hidden { list -display_option [list $control false] }]]
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)

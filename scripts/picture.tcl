foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set hidden {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Instances/Physical/*"}
set options [concat {*}[lmap control $hidden { list -display_option [list $control false] }]]
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)

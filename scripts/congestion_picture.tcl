foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# the trial route's capacity and layers
set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -allow_congestion

# routing congestion over the cells and macros, without wires
set hidden {"Nets/Signal" "Nets/Clock" "Nets/Power" "Nets/Ground" "Instances/Physical/*"}
set options [concat {*}[lmap control $hidden { list -display_option [list $control false] }]]
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options \
    -display_option [list "Heat Maps/Routing Congestion" true] $::env(PICTURE)

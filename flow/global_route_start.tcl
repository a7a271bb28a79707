source flow/padding.tcl

# routing capacity
# met1 and met2 keep the kit's fifth of their tracks for pin access and vias. met3 and met4
# hold no cell pins, and the grid's straps and vias are blockages of their own, so they keep
# a tenth.
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met4 0.1

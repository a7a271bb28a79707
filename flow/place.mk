# scan chains after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl

# pins
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl

# global and detailed placement
export PLACE_DENSITY = 0.40
export POST_RESIZE_TCL = flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = flow/padding.tcl
export POST_DETAIL_PLACE_TCL = flow/place_done.tcl

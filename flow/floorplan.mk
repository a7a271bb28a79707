# outline, solved for the starting utilization
export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_ASPECT = 1.6
export FLOORPLAN_MARGIN = 4.6
# The outline script sets both areas before the floorplan is made.
export DIE_AREA = solved
export CORE_AREA = solved
export PRE_FLOORPLAN_TCL = flow/outline.tcl

# keep-out and scan flip-flops
export POST_FLOORPLAN_TCL = flow/floorplan.tcl

# macros
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_WEST_SHARE = 0.35
# The middle channel carries port 0 of every macro and the traffic between the west and
# east strips, so it takes 60% of the height above the south row.
export MACRO_MIDDLE_SHARE = 0.6
export MACRO_HALO = 5
export MACRO_PLACE_HALO = 5 5

# taps and grid
export TAP_DISTANCE = 14
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/floorplan_done.tcl

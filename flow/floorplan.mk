# outline, fixed at RTL freeze
# The outline was solved for 46% utilization from the synthesis of the frozen RTL. It stays
# fixed from then on, so that netlist changes move neither the macros, the pins, the keep-out
# nor the supply feed points; make outline prints what the solver gives for the netlist of today.
export DIE_AREA = 0 0 3190.10 1993.76
export CORE_AREA = 4.60 5.44 3185.50 1988.32
export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_ASPECT = 1.6
export FLOORPLAN_MARGIN = 4.6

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

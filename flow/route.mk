# global route
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_start.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
# Repair aims 20% under the slew and capacitance limits, which leaves room for sign-off's
# extraction at the slow corner, with larger RC than the router's estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = flow/global_route_done.tcl
# antennas are repaired once, with a margin, in the hook after global route
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export ANTENNA_RATIO_MARGIN = 30

# detailed route and fill cells
export POST_DETAIL_ROUTE_TCL = flow/detail_route_done.tcl
export POST_FILLCELL_TCL = flow/fillcell_done.tcl

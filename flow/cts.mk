# clock trees
# The skew bound keeps the registers on port paths near the mean arrival that the port
# budgets count from.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.25
export PRE_CTS_TCL = flow/padding.tcl

# timing repair after the tree, with the port budgets taken again from its arrivals
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = flow/flow.sdc
export POST_CTS_TCL = flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.15

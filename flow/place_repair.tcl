source $::env(FLOW_SCRIPTS)/sram_pin_buffers.tcl

# setup repair after the placed design is buffered, with the tree still ideal
estimate_parasitics -placement
repair_timing_helper -setup

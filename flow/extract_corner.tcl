# Parasitics of the routed layout at one extreme of the kit's extraction rules, written as
# SPEF for the hand-off views: the largest RC for the slow corner, the least for the fast.
# It runs in OpenROAD from the routed DEF, as sign-off extracts the block, so that the views
# and the constraints' insertion delays rest on the same parasitics as the block's sign-off.
# Environment: EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_RULES, EXTRACT_SPEF.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, so each gets the kit's figure for
# one cut, in ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)

# the routed clock tree evened out against the slow corner's extraction, with the skew
# limit of the tree builder's settings below sign-off's figure of release 1.1
repair_clock_tree -max_skew 0.2 -extract_args "-ext_model_file $::env(ROUTED_CLOCK_RULES)"

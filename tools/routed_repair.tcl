# slew, capacitance and timing repaired on the slow corner's extraction of the routed layout,
# with the margins of repair after global route, the touched nets routed again
repair_routed_timing -extract_args "-ext_model_file $::env(ROUTED_CLOCK_RULES)" \
    -design_args "-slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)"

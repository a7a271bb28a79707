source constraints/func.sdc

# The flow leaves scan_en and test_mode free and times them as core_clk inputs, so that
# the shift paths, the scan enable tree and the reset bypass are repaired with the rest.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]

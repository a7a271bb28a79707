source constraints/func.sdc

# The flow leaves scan_en and test_mode free, so that the shift paths, the scan enable tree
# and the reset bypass are repaired with the rest. scan_en is timed as a core_clk input.
# test_mode is static in both modes, so its paths are bounded by the shift period only.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# The raw core reset enters a synchronizer at a data pin. The flow times both resets from
# an edge of their own clock, so that the set_max_delay bound has an arrival to start from.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]

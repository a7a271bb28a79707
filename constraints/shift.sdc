# clocks
# Shift runs both clocks at 25 MHz, each from its own port.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.375 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode
# scan_en and test_mode are held high for the whole shift, which selects the scan inputs
# of every flip-flop, opens the clock gates, bypasses the reset synchronizers and holds
# the SRAM chip selects inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the SRAM macros have a typical view only, so they carry 10% at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
source /opt/signoff/sdc.tcl

# slew limit
# The SRAM view limits its address and mask pins to 0.04 ns, which no cell meets. The flow
# reads a copy of the view without that limit, and those pins are held to this one.
set_max_transition 0.75 [current_design]

# scan chains
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 8.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 8.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$reg_outside -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[8]}]

# functional ports
# Their registers shift with the chains, so the ports keep their functional budgets.
set dot_in_inputs [get_ports {dot_in_valid dot_in_data[*] dot_in_last}]
set_input_delay {*}$core_outside -max 5.0 $dot_in_inputs
set_input_delay {*}$core_outside -min 0.0 $dot_in_inputs
set_output_delay {*}$core_outside -max 5.0 [get_ports dot_in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports dot_in_ready]
set dot_out_outputs [get_ports {dot_out_valid dot_out_data[*] dot_out_last}]
set_output_delay {*}$core_outside -max 5.6 $dot_out_outputs
set_output_delay {*}$core_outside -min 0.0 $dot_out_outputs
set_input_delay {*}$core_outside -max 5.6 [get_ports dot_out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports dot_out_ready]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$reg_outside -max 20.0 $cfg_inputs
set_input_delay {*}$reg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$reg_outside -max 20.0 $cfg_outputs
set_output_delay {*}$reg_outside -min 0.0 $cfg_outputs

# resets
# With the synchronizers bypassed, core_rst_n and reg_rst_n reach every flip-flop of their
# domain directly. They stay inactive during shift, so each is bounded to one period and
# has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# clock crossing
# No chain crosses between the clocks, which stay asynchronous in shift. Paths that remain
# between them, such as the raw reset's fan-out into the other domain's logic, are bounded
# to one period and have no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# dot-ID decoder, flat block on sky130hd: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 76000                      # twice the planned 38,000

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # power grid on met4 and met5

[timing]

# core_clk at ss_100C_1v60, reg_clk asynchronous to it
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# dot input, west edge; its ready leaves with the same budget
[[timing.port]]
name = "dot_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# labelled-dot output, east edge; its ready arrives with the same budget
[[timing.port]]
name = "dot_out_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# register port, north edge, against reg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# clocks, resets and scan ports
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0   # both ports active at 80 MHz

# one dot scored every 16/lanes cycles, from the sustained workload
[[goal]]
figure = "score_throughput"
value = "bench_score_cycles_per_dot * bench_score_lanes"
max = 16.0

# top two candidates registered within 9 cycles of acceptance at scoring
[[goal]]
figure = "bench_max_score_latency"
max = 9

# outline fixed at RTL freeze: 3,190.10 by 1,993.76 um from 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6361000

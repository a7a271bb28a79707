include = "signoff/dot_id_decoder.limits.toml"
name = "dot_id_decoder-release_3_0"
design = "build/r30/design.json"

# release 3.0, the function of 2.2 laid out again in an outline from 60% starting utilization:
# its patched copy of the tree and the layout built in it
[files]
synth = "build/r30/work/flow/r30/synth/dot_id_decoder.v"
def = "build/r30/work/flow/r30/results/sky130hd/dot_id_decoder/base/6_final.def"
gds = "build/r30/work/flow/r30/results/sky130hd/dot_id_decoder/base/6_final.gds"

# The outline solved for 60% from the synthesized netlist of 3.0, with the fuse bank's box
# held, is 2,863.96 by 1,789.76 um (5,125,790 um2). The goal leaves room for a snap of the
# solver to the next row or site when the netlist moves.
[[goal]]
figure = "die_area_um2"
max = 5150000

# goals of the eight-lane grade, as for release 2.0
# The requirements plan one dot scored every 2 cycles with eight lanes. The sustained
# workload of 2.0 has rows of mixed density, full rows after sparse ones among them, so the
# figure includes the builder's row loads.
[[goal]]
figure = "bench_score_cycles_per_dot"
max = 2.0

# both ports of all four pattern banks feed a lane
[[goal]]
figure = "bench_score_lanes"
min = 8

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports, which the specification leaves to the implementation
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 8.0]

# functional ports while the chains shift, at their functional budgets
[[timing.port]]
name = "dot_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dot_out_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# hand-off views of 3.0: the committed copies against the ones that make r30-views has just built
[[rebuilt]]
committed = "handoff/3.0/dot_id_decoder.lef"
built = "build/r30/work/handoff/dot_id_decoder.lef"

[[rebuilt]]
committed = "handoff/3.0/dot_id_decoder_ss_100C_1v60.lib"
built = "build/r30/work/handoff/dot_id_decoder_ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/3.0/dot_id_decoder_ff_n40C_1v95.lib"
built = "build/r30/work/handoff/dot_id_decoder_ff_n40C_1v95.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/r30/work/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no cell of the kit meets; each pin has its own final driver and is held to the constraints' 0.75 ns"

# metal density of the filled layout
[decks]
density = true

[[allow]]
what = "unread_input"
names = ["dot_in_data[32]", "dot_in_data[33]", "dot_in_data[34]", "dot_in_data[35]", "dot_in_data[36]", "dot_in_data[37]", "dot_in_data[38]", "dot_in_data[39]"]
reason = "the dot's intensity, dot_in_data[39:32], is carried by the interface and not used by the decoder"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for their scan twins after the floorplan and stitched into nine chains after the first global placement"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_cfg_bridge.acknowledge_level"]
reason = "the request and acknowledge levels of the four-phase handshake, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_write", "u_cfg_port.hold_address", "u_cfg_port.hold_write_data", "u_cfg_bridge.hold_read_data"]
reason = "holding registers, stable while the request or acknowledge level that qualifies them is up"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is released through reset_sync in its own domain, the core reset asserted through it as well"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the resets stay inactive while the chains shift"

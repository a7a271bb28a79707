include = "signoff/dot_id_decoder.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/synth/dot_id_decoder.v"
def = "build/flow/base/results/sky130hd/dot_id_decoder/base/6_final.def"
gds = "build/flow/base/results/sky130hd/dot_id_decoder/base/6_final.gds"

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

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM view limits its address and mask pins to 0.04 ns, which no cell of the kit meets; each pin has its own final driver and is held to the constraints' 0.75 ns"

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

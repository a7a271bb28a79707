include = "signoff/dot_id_decoder.limits.toml"
name = "dot_id_decoder-release_3_1"
design = "build/r31/design.json"

# release 3.1, the function of 3.0 with the store's macro balance, laid out again in the outline
# of 3.0: its patched copy of the tree and the layout built in it
[files]
synth = "build/r31/work/flow/r31/synth/dot_id_decoder.v"
def = "build/r31/work/flow/r31/results/sky130hd/dot_id_decoder/base/6_final.def"
gds = "build/r31/work/flow/r31/results/sky130hd/dot_id_decoder/base/6_final.gds"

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

# hand-off views of 3.1: the committed copies against the ones that make r31-views has just built
[[rebuilt]]
committed = "handoff/3.1/dot_id_decoder.lef"
built = "build/r31/work/handoff/dot_id_decoder.lef"

[[rebuilt]]
committed = "handoff/3.1/dot_id_decoder_ss_100C_1v60.lib"
built = "build/r31/work/handoff/dot_id_decoder_ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/3.1/dot_id_decoder_ff_n40C_1v95.lib"
built = "build/r31/work/handoff/dot_id_decoder_ff_n40C_1v95.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/r31/work/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

# supply feed points, the met5 strap ends on the west and east edges, as make r31-power-sources
# prints them from the floorplan
[power]
sources.VDD = [
    ["met5", 0.00, 32.64], ["met5", 2863.96, 32.64],
    ["met5", 0.00, 59.84], ["met5", 2863.96, 59.84],
    ["met5", 0.00, 87.04], ["met5", 2863.96, 87.04],
    ["met5", 0.00, 114.24], ["met5", 2863.96, 114.24],
    ["met5", 0.00, 141.44], ["met5", 2863.96, 141.44],
    ["met5", 0.00, 168.64], ["met5", 2863.96, 168.64],
    ["met5", 0.00, 195.84], ["met5", 2863.96, 195.84],
    ["met5", 0.00, 223.04], ["met5", 2863.96, 223.04],
    ["met5", 0.00, 250.24], ["met5", 2863.96, 250.24],
    ["met5", 0.00, 277.44], ["met5", 2863.96, 277.44],
    ["met5", 0.00, 304.64], ["met5", 2863.96, 304.64],
    ["met5", 0.00, 331.84], ["met5", 2863.96, 331.84],
    ["met5", 0.00, 359.04], ["met5", 2863.96, 359.04],
    ["met5", 0.00, 386.24], ["met5", 2863.96, 386.24],
    ["met5", 0.00, 413.44], ["met5", 2863.96, 413.44],
    ["met5", 0.00, 440.64], ["met5", 2863.96, 440.64],
    ["met5", 0.00, 467.84], ["met5", 2863.96, 467.84],
    ["met5", 0.00, 495.04], ["met5", 2863.96, 495.04],
    ["met5", 0.00, 522.24], ["met5", 2863.96, 522.24],
    ["met5", 0.00, 549.44], ["met5", 2863.96, 549.44],
    ["met5", 0.00, 576.64], ["met5", 2863.96, 576.64],
    ["met5", 0.00, 603.84], ["met5", 2863.96, 603.84],
    ["met5", 0.00, 631.04], ["met5", 2863.96, 631.04],
    ["met5", 0.00, 658.24], ["met5", 2863.96, 658.24],
    ["met5", 0.00, 685.44], ["met5", 2863.96, 685.44],
    ["met5", 0.00, 712.64], ["met5", 2863.96, 712.64],
    ["met5", 0.00, 739.84], ["met5", 2863.96, 739.84],
    ["met5", 0.00, 767.04], ["met5", 2863.96, 767.04],
    ["met5", 0.00, 794.24], ["met5", 2863.96, 794.24],
    ["met5", 0.00, 821.44], ["met5", 2863.96, 821.44],
    ["met5", 0.00, 848.64], ["met5", 2863.96, 848.64],
    ["met5", 0.00, 875.84], ["met5", 2863.96, 875.84],
    ["met5", 0.00, 903.04], ["met5", 2863.96, 903.04],
    ["met5", 0.00, 930.24], ["met5", 2863.96, 930.24],
    ["met5", 0.00, 957.44], ["met5", 2863.96, 957.44],
    ["met5", 0.00, 984.64], ["met5", 2863.96, 984.64],
    ["met5", 0.00, 1011.84], ["met5", 2863.96, 1011.84],
    ["met5", 0.00, 1039.04], ["met5", 2863.96, 1039.04],
    ["met5", 0.00, 1066.24], ["met5", 2863.96, 1066.24],
    ["met5", 0.00, 1093.44], ["met5", 2863.96, 1093.44],
    ["met5", 0.00, 1120.64], ["met5", 2863.96, 1120.64],
    ["met5", 0.00, 1147.84], ["met5", 2863.96, 1147.84],
    ["met5", 0.00, 1175.04], ["met5", 2863.96, 1175.04],
    ["met5", 0.00, 1202.24], ["met5", 2863.96, 1202.24],
    ["met5", 0.00, 1229.44], ["met5", 2863.96, 1229.44],
    ["met5", 0.00, 1256.64], ["met5", 2863.96, 1256.64],
    ["met5", 0.00, 1283.84], ["met5", 2863.96, 1283.84],
    ["met5", 0.00, 1311.04], ["met5", 2863.96, 1311.04],
    ["met5", 0.00, 1338.24], ["met5", 2863.96, 1338.24],
    ["met5", 0.00, 1365.44], ["met5", 2863.96, 1365.44],
    ["met5", 0.00, 1392.64], ["met5", 2863.96, 1392.64],
    ["met5", 0.00, 1419.84], ["met5", 2863.96, 1419.84],
    ["met5", 0.00, 1447.04], ["met5", 2863.96, 1447.04],
    ["met5", 0.00, 1474.24], ["met5", 2863.96, 1474.24],
    ["met5", 0.00, 1501.44], ["met5", 2863.96, 1501.44],
    ["met5", 0.00, 1528.64], ["met5", 2863.96, 1528.64],
    ["met5", 0.00, 1555.84], ["met5", 2863.96, 1555.84],
    ["met5", 0.00, 1583.04], ["met5", 2863.96, 1583.04],
    ["met5", 0.00, 1610.24], ["met5", 2863.96, 1610.24],
    ["met5", 0.00, 1637.44], ["met5", 2863.96, 1637.44],
    ["met5", 0.00, 1664.64], ["met5", 2863.96, 1664.64],
    ["met5", 0.00, 1691.84], ["met5", 2863.96, 1691.84],
    ["met5", 0.00, 1719.04], ["met5", 2863.96, 1719.04],
    ["met5", 0.00, 1746.24], ["met5", 2863.96, 1746.24],
    ["met5", 0.00, 1773.44], ["met5", 2863.96, 1773.44],
]
sources.VSS = [
    ["met5", 0.00, 19.04], ["met5", 2863.96, 19.04],
    ["met5", 0.00, 46.24], ["met5", 2863.96, 46.24],
    ["met5", 0.00, 73.44], ["met5", 2863.96, 73.44],
    ["met5", 0.00, 100.64], ["met5", 2863.96, 100.64],
    ["met5", 0.00, 127.84], ["met5", 2863.96, 127.84],
    ["met5", 0.00, 155.04], ["met5", 2863.96, 155.04],
    ["met5", 0.00, 182.24], ["met5", 2863.96, 182.24],
    ["met5", 0.00, 209.44], ["met5", 2863.96, 209.44],
    ["met5", 0.00, 236.64], ["met5", 2863.96, 236.64],
    ["met5", 0.00, 263.84], ["met5", 2863.96, 263.84],
    ["met5", 0.00, 291.04], ["met5", 2863.96, 291.04],
    ["met5", 0.00, 318.24], ["met5", 2863.96, 318.24],
    ["met5", 0.00, 345.44], ["met5", 2863.96, 345.44],
    ["met5", 0.00, 372.64], ["met5", 2863.96, 372.64],
    ["met5", 0.00, 399.84], ["met5", 2863.96, 399.84],
    ["met5", 0.00, 427.04], ["met5", 2863.96, 427.04],
    ["met5", 0.00, 454.24], ["met5", 2863.96, 454.24],
    ["met5", 0.00, 481.44], ["met5", 2863.96, 481.44],
    ["met5", 0.00, 508.64], ["met5", 2863.96, 508.64],
    ["met5", 0.00, 535.84], ["met5", 2863.96, 535.84],
    ["met5", 0.00, 563.04], ["met5", 2863.96, 563.04],
    ["met5", 0.00, 590.24], ["met5", 2863.96, 590.24],
    ["met5", 0.00, 617.44], ["met5", 2863.96, 617.44],
    ["met5", 0.00, 644.64], ["met5", 2863.96, 644.64],
    ["met5", 0.00, 671.84], ["met5", 2863.96, 671.84],
    ["met5", 0.00, 699.04], ["met5", 2863.96, 699.04],
    ["met5", 0.00, 726.24], ["met5", 2863.96, 726.24],
    ["met5", 0.00, 753.44], ["met5", 2863.96, 753.44],
    ["met5", 0.00, 780.64], ["met5", 2863.96, 780.64],
    ["met5", 0.00, 807.84], ["met5", 2863.96, 807.84],
    ["met5", 0.00, 835.04], ["met5", 2863.96, 835.04],
    ["met5", 0.00, 862.24], ["met5", 2863.96, 862.24],
    ["met5", 0.00, 889.44], ["met5", 2863.96, 889.44],
    ["met5", 0.00, 916.64], ["met5", 2863.96, 916.64],
    ["met5", 0.00, 943.84], ["met5", 2863.96, 943.84],
    ["met5", 0.00, 971.04], ["met5", 2863.96, 971.04],
    ["met5", 0.00, 998.24], ["met5", 2863.96, 998.24],
    ["met5", 0.00, 1025.44], ["met5", 2863.96, 1025.44],
    ["met5", 0.00, 1052.64], ["met5", 2863.96, 1052.64],
    ["met5", 0.00, 1079.84], ["met5", 2863.96, 1079.84],
    ["met5", 0.00, 1107.04], ["met5", 2863.96, 1107.04],
    ["met5", 0.00, 1134.24], ["met5", 2863.96, 1134.24],
    ["met5", 0.00, 1161.44], ["met5", 2863.96, 1161.44],
    ["met5", 0.00, 1188.64], ["met5", 2863.96, 1188.64],
    ["met5", 0.00, 1215.84], ["met5", 2863.96, 1215.84],
    ["met5", 0.00, 1243.04], ["met5", 2863.96, 1243.04],
    ["met5", 0.00, 1270.24], ["met5", 2863.96, 1270.24],
    ["met5", 0.00, 1297.44], ["met5", 2863.96, 1297.44],
    ["met5", 0.00, 1324.64], ["met5", 2863.96, 1324.64],
    ["met5", 0.00, 1351.84], ["met5", 2863.96, 1351.84],
    ["met5", 0.00, 1379.04], ["met5", 2863.96, 1379.04],
    ["met5", 0.00, 1406.24], ["met5", 2863.96, 1406.24],
    ["met5", 0.00, 1433.44], ["met5", 2863.96, 1433.44],
    ["met5", 0.00, 1460.64], ["met5", 2863.96, 1460.64],
    ["met5", 0.00, 1487.84], ["met5", 2863.96, 1487.84],
    ["met5", 0.00, 1515.04], ["met5", 2863.96, 1515.04],
    ["met5", 0.00, 1542.24], ["met5", 2863.96, 1542.24],
    ["met5", 0.00, 1569.44], ["met5", 2863.96, 1569.44],
    ["met5", 0.00, 1596.64], ["met5", 2863.96, 1596.64],
    ["met5", 0.00, 1623.84], ["met5", 2863.96, 1623.84],
    ["met5", 0.00, 1651.04], ["met5", 2863.96, 1651.04],
    ["met5", 0.00, 1678.24], ["met5", 2863.96, 1678.24],
    ["met5", 0.00, 1705.44], ["met5", 2863.96, 1705.44],
    ["met5", 0.00, 1732.64], ["met5", 2863.96, 1732.64],
    ["met5", 0.00, 1759.84], ["met5", 2863.96, 1759.84],
]

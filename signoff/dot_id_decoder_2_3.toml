include = "signoff/dot_id_decoder.limits.toml"
name = "dot_id_decoder-release_2_3"
design = "build/r23/design.json"

# release 2.3, the function of 2.2 with the store's macro balance, laid out again by the flow
# of 2.1 with spare cells and a metal revision: its patched copy of the tree and the layout
# built in it
[files]
synth = "build/r23/work/flow/r23/synth/dot_id_decoder.v"
def = "build/r23/work/flow/r23/results/sky130hd/dot_id_decoder/base/6_final.def"
gds = "build/r23/work/flow/r23/results/sky130hd/dot_id_decoder/base/6_final.gds"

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

# hand-off views of 2.3: the committed copies against the ones that make r23-views has just built
[[rebuilt]]
committed = "handoff/2.3/dot_id_decoder.lef"
built = "build/r23/work/handoff/dot_id_decoder.lef"

[[rebuilt]]
committed = "handoff/2.3/dot_id_decoder_ss_100C_1v60.lib"
built = "build/r23/work/handoff/dot_id_decoder_ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/2.3/dot_id_decoder_ff_n40C_1v95.lib"
built = "build/r23/work/handoff/dot_id_decoder_ff_n40C_1v95.lib"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/r23/work/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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

# supply feed points, the met5 strap ends on the west and east edges
[power]
sources.VDD = [
    ["met5", 0.00, 32.64], ["met5", 3190.10, 32.64], ["met5", 0.00, 59.84], ["met5", 3190.10, 59.84],
    ["met5", 0.00, 87.04], ["met5", 3190.10, 87.04], ["met5", 0.00, 114.24], ["met5", 3190.10, 114.24],
    ["met5", 0.00, 141.44], ["met5", 3190.10, 141.44], ["met5", 0.00, 168.64], ["met5", 3190.10, 168.64],
    ["met5", 0.00, 195.84], ["met5", 3190.10, 195.84], ["met5", 0.00, 223.04], ["met5", 3190.10, 223.04],
    ["met5", 0.00, 250.24], ["met5", 3190.10, 250.24], ["met5", 0.00, 277.44], ["met5", 3190.10, 277.44],
    ["met5", 0.00, 304.64], ["met5", 3190.10, 304.64], ["met5", 0.00, 331.84], ["met5", 3190.10, 331.84],
    ["met5", 0.00, 359.04], ["met5", 3190.10, 359.04], ["met5", 0.00, 386.24], ["met5", 3190.10, 386.24],
    ["met5", 0.00, 413.44], ["met5", 3190.10, 413.44], ["met5", 0.00, 440.64], ["met5", 3190.10, 440.64],
    ["met5", 0.00, 467.84], ["met5", 3190.10, 467.84], ["met5", 0.00, 495.04], ["met5", 3190.10, 495.04],
    ["met5", 0.00, 522.24], ["met5", 3190.10, 522.24], ["met5", 0.00, 549.44], ["met5", 3190.10, 549.44],
    ["met5", 0.00, 576.64], ["met5", 3190.10, 576.64], ["met5", 0.00, 603.84], ["met5", 3190.10, 603.84],
    ["met5", 0.00, 631.04], ["met5", 3190.10, 631.04], ["met5", 0.00, 658.24], ["met5", 3190.10, 658.24],
    ["met5", 0.00, 685.44], ["met5", 3190.10, 685.44], ["met5", 0.00, 712.64], ["met5", 3190.10, 712.64],
    ["met5", 0.00, 739.84], ["met5", 3190.10, 739.84], ["met5", 0.00, 767.04], ["met5", 3190.10, 767.04],
    ["met5", 0.00, 794.24], ["met5", 3190.10, 794.24], ["met5", 0.00, 821.44], ["met5", 3190.10, 821.44],
    ["met5", 0.00, 848.64], ["met5", 3190.10, 848.64], ["met5", 0.00, 875.84], ["met5", 3190.10, 875.84],
    ["met5", 0.00, 903.04], ["met5", 3190.10, 903.04], ["met5", 0.00, 930.24], ["met5", 3190.10, 930.24],
    ["met5", 0.00, 957.44], ["met5", 3190.10, 957.44], ["met5", 0.00, 984.64], ["met5", 3190.10, 984.64],
    ["met5", 0.00, 1011.84], ["met5", 3190.10, 1011.84], ["met5", 0.00, 1039.04], ["met5", 3190.10, 1039.04],
    ["met5", 0.00, 1066.24], ["met5", 3190.10, 1066.24], ["met5", 0.00, 1093.44], ["met5", 3190.10, 1093.44],
    ["met5", 0.00, 1120.64], ["met5", 3190.10, 1120.64], ["met5", 0.00, 1147.84], ["met5", 3190.10, 1147.84],
    ["met5", 0.00, 1175.04], ["met5", 3190.10, 1175.04], ["met5", 0.00, 1202.24], ["met5", 3190.10, 1202.24],
    ["met5", 0.00, 1229.44], ["met5", 3190.10, 1229.44], ["met5", 0.00, 1256.64], ["met5", 3190.10, 1256.64],
    ["met5", 0.00, 1283.84], ["met5", 3190.10, 1283.84], ["met5", 0.00, 1311.04], ["met5", 3190.10, 1311.04],
    ["met5", 0.00, 1338.24], ["met5", 3190.10, 1338.24], ["met5", 0.00, 1365.44], ["met5", 3190.10, 1365.44],
    ["met5", 0.00, 1392.64], ["met5", 3190.10, 1392.64], ["met5", 0.00, 1419.84], ["met5", 3190.10, 1419.84],
    ["met5", 0.00, 1447.04], ["met5", 3190.10, 1447.04], ["met5", 0.00, 1474.24], ["met5", 3190.10, 1474.24],
    ["met5", 0.00, 1501.44], ["met5", 3190.10, 1501.44], ["met5", 0.00, 1528.64], ["met5", 3190.10, 1528.64],
    ["met5", 0.00, 1555.84], ["met5", 3190.10, 1555.84], ["met5", 0.00, 1583.04], ["met5", 3190.10, 1583.04],
    ["met5", 0.00, 1610.24], ["met5", 3190.10, 1610.24], ["met5", 0.00, 1637.44], ["met5", 3190.10, 1637.44],
    ["met5", 0.00, 1664.64], ["met5", 3190.10, 1664.64], ["met5", 0.00, 1691.84], ["met5", 3190.10, 1691.84],
    ["met5", 0.00, 1719.04], ["met5", 3190.10, 1719.04], ["met5", 0.00, 1746.24], ["met5", 3190.10, 1746.24],
    ["met5", 0.00, 1773.44], ["met5", 3190.10, 1773.44], ["met5", 0.00, 1800.64], ["met5", 3190.10, 1800.64],
    ["met5", 0.00, 1827.84], ["met5", 3190.10, 1827.84], ["met5", 0.00, 1855.04], ["met5", 3190.10, 1855.04],
    ["met5", 0.00, 1882.24], ["met5", 3190.10, 1882.24], ["met5", 0.00, 1909.44], ["met5", 3190.10, 1909.44],
    ["met5", 0.00, 1936.64], ["met5", 3190.10, 1936.64], ["met5", 0.00, 1963.84], ["met5", 3190.10, 1963.84],
]
sources.VSS = [
    ["met5", 0.00, 19.04], ["met5", 3190.10, 19.04], ["met5", 0.00, 46.24], ["met5", 3190.10, 46.24],
    ["met5", 0.00, 73.44], ["met5", 3190.10, 73.44], ["met5", 0.00, 100.64], ["met5", 3190.10, 100.64],
    ["met5", 0.00, 127.84], ["met5", 3190.10, 127.84], ["met5", 0.00, 155.04], ["met5", 3190.10, 155.04],
    ["met5", 0.00, 182.24], ["met5", 3190.10, 182.24], ["met5", 0.00, 209.44], ["met5", 3190.10, 209.44],
    ["met5", 0.00, 236.64], ["met5", 3190.10, 236.64], ["met5", 0.00, 263.84], ["met5", 3190.10, 263.84],
    ["met5", 0.00, 291.04], ["met5", 3190.10, 291.04], ["met5", 0.00, 318.24], ["met5", 3190.10, 318.24],
    ["met5", 0.00, 345.44], ["met5", 3190.10, 345.44], ["met5", 0.00, 372.64], ["met5", 3190.10, 372.64],
    ["met5", 0.00, 399.84], ["met5", 3190.10, 399.84], ["met5", 0.00, 427.04], ["met5", 3190.10, 427.04],
    ["met5", 0.00, 454.24], ["met5", 3190.10, 454.24], ["met5", 0.00, 481.44], ["met5", 3190.10, 481.44],
    ["met5", 0.00, 508.64], ["met5", 3190.10, 508.64], ["met5", 0.00, 535.84], ["met5", 3190.10, 535.84],
    ["met5", 0.00, 563.04], ["met5", 3190.10, 563.04], ["met5", 0.00, 590.24], ["met5", 3190.10, 590.24],
    ["met5", 0.00, 617.44], ["met5", 3190.10, 617.44], ["met5", 0.00, 644.64], ["met5", 3190.10, 644.64],
    ["met5", 0.00, 671.84], ["met5", 3190.10, 671.84], ["met5", 0.00, 699.04], ["met5", 3190.10, 699.04],
    ["met5", 0.00, 726.24], ["met5", 3190.10, 726.24], ["met5", 0.00, 753.44], ["met5", 3190.10, 753.44],
    ["met5", 0.00, 780.64], ["met5", 3190.10, 780.64], ["met5", 0.00, 807.84], ["met5", 3190.10, 807.84],
    ["met5", 0.00, 835.04], ["met5", 3190.10, 835.04], ["met5", 0.00, 862.24], ["met5", 3190.10, 862.24],
    ["met5", 0.00, 889.44], ["met5", 3190.10, 889.44], ["met5", 0.00, 916.64], ["met5", 3190.10, 916.64],
    ["met5", 0.00, 943.84], ["met5", 3190.10, 943.84], ["met5", 0.00, 971.04], ["met5", 3190.10, 971.04],
    ["met5", 0.00, 998.24], ["met5", 3190.10, 998.24], ["met5", 0.00, 1025.44], ["met5", 3190.10, 1025.44],
    ["met5", 0.00, 1052.64], ["met5", 3190.10, 1052.64], ["met5", 0.00, 1079.84], ["met5", 3190.10, 1079.84],
    ["met5", 0.00, 1107.04], ["met5", 3190.10, 1107.04], ["met5", 0.00, 1134.24], ["met5", 3190.10, 1134.24],
    ["met5", 0.00, 1161.44], ["met5", 3190.10, 1161.44], ["met5", 0.00, 1188.64], ["met5", 3190.10, 1188.64],
    ["met5", 0.00, 1215.84], ["met5", 3190.10, 1215.84], ["met5", 0.00, 1243.04], ["met5", 3190.10, 1243.04],
    ["met5", 0.00, 1270.24], ["met5", 3190.10, 1270.24], ["met5", 0.00, 1297.44], ["met5", 3190.10, 1297.44],
    ["met5", 0.00, 1324.64], ["met5", 3190.10, 1324.64], ["met5", 0.00, 1351.84], ["met5", 3190.10, 1351.84],
    ["met5", 0.00, 1379.04], ["met5", 3190.10, 1379.04], ["met5", 0.00, 1406.24], ["met5", 3190.10, 1406.24],
    ["met5", 0.00, 1433.44], ["met5", 3190.10, 1433.44], ["met5", 0.00, 1460.64], ["met5", 3190.10, 1460.64],
    ["met5", 0.00, 1487.84], ["met5", 3190.10, 1487.84], ["met5", 0.00, 1515.04], ["met5", 3190.10, 1515.04],
    ["met5", 0.00, 1542.24], ["met5", 3190.10, 1542.24], ["met5", 0.00, 1569.44], ["met5", 3190.10, 1569.44],
    ["met5", 0.00, 1596.64], ["met5", 3190.10, 1596.64], ["met5", 0.00, 1623.84], ["met5", 3190.10, 1623.84],
    ["met5", 0.00, 1651.04], ["met5", 3190.10, 1651.04], ["met5", 0.00, 1678.24], ["met5", 3190.10, 1678.24],
    ["met5", 0.00, 1705.44], ["met5", 3190.10, 1705.44], ["met5", 0.00, 1732.64], ["met5", 3190.10, 1732.64],
    ["met5", 0.00, 1759.84], ["met5", 3190.10, 1759.84], ["met5", 0.00, 1787.04], ["met5", 3190.10, 1787.04],
    ["met5", 0.00, 1814.24], ["met5", 3190.10, 1814.24], ["met5", 0.00, 1841.44], ["met5", 3190.10, 1841.44],
    ["met5", 0.00, 1868.64], ["met5", 3190.10, 1868.64], ["met5", 0.00, 1895.84], ["met5", 3190.10, 1895.84],
    ["met5", 0.00, 1923.04], ["met5", 3190.10, 1923.04], ["met5", 0.00, 1950.24], ["met5", 3190.10, 1950.24],
    ["met5", 0.00, 1977.44], ["met5", 3190.10, 1977.44],
]

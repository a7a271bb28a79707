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

# supply feed points, the met5 strap ends on the west and east edges
[power]
sources.VDD = [
    ["met5", 0.00, 32.64], ["met5", 3212.18, 32.64], ["met5", 0.00, 59.84], ["met5", 3212.18, 59.84],
    ["met5", 0.00, 87.04], ["met5", 3212.18, 87.04], ["met5", 0.00, 114.24], ["met5", 3212.18, 114.24],
    ["met5", 0.00, 141.44], ["met5", 3212.18, 141.44], ["met5", 0.00, 168.64], ["met5", 3212.18, 168.64],
    ["met5", 0.00, 195.84], ["met5", 3212.18, 195.84], ["met5", 0.00, 223.04], ["met5", 3212.18, 223.04],
    ["met5", 0.00, 250.24], ["met5", 3212.18, 250.24], ["met5", 0.00, 277.44], ["met5", 3212.18, 277.44],
    ["met5", 0.00, 304.64], ["met5", 3212.18, 304.64], ["met5", 0.00, 331.84], ["met5", 3212.18, 331.84],
    ["met5", 0.00, 359.04], ["met5", 3212.18, 359.04], ["met5", 0.00, 386.24], ["met5", 3212.18, 386.24],
    ["met5", 0.00, 413.44], ["met5", 3212.18, 413.44], ["met5", 0.00, 440.64], ["met5", 3212.18, 440.64],
    ["met5", 0.00, 467.84], ["met5", 3212.18, 467.84], ["met5", 0.00, 495.04], ["met5", 3212.18, 495.04],
    ["met5", 0.00, 522.24], ["met5", 3212.18, 522.24], ["met5", 0.00, 549.44], ["met5", 3212.18, 549.44],
    ["met5", 0.00, 576.64], ["met5", 3212.18, 576.64], ["met5", 0.00, 603.84], ["met5", 3212.18, 603.84],
    ["met5", 0.00, 631.04], ["met5", 3212.18, 631.04], ["met5", 0.00, 658.24], ["met5", 3212.18, 658.24],
    ["met5", 0.00, 685.44], ["met5", 3212.18, 685.44], ["met5", 0.00, 712.64], ["met5", 3212.18, 712.64],
    ["met5", 0.00, 739.84], ["met5", 3212.18, 739.84], ["met5", 0.00, 767.04], ["met5", 3212.18, 767.04],
    ["met5", 0.00, 794.24], ["met5", 3212.18, 794.24], ["met5", 0.00, 821.44], ["met5", 3212.18, 821.44],
    ["met5", 0.00, 848.64], ["met5", 3212.18, 848.64], ["met5", 0.00, 875.84], ["met5", 3212.18, 875.84],
    ["met5", 0.00, 903.04], ["met5", 3212.18, 903.04], ["met5", 0.00, 930.24], ["met5", 3212.18, 930.24],
    ["met5", 0.00, 957.44], ["met5", 3212.18, 957.44], ["met5", 0.00, 984.64], ["met5", 3212.18, 984.64],
    ["met5", 0.00, 1011.84], ["met5", 3212.18, 1011.84], ["met5", 0.00, 1039.04], ["met5", 3212.18, 1039.04],
    ["met5", 0.00, 1066.24], ["met5", 3212.18, 1066.24], ["met5", 0.00, 1093.44], ["met5", 3212.18, 1093.44],
    ["met5", 0.00, 1120.64], ["met5", 3212.18, 1120.64], ["met5", 0.00, 1147.84], ["met5", 3212.18, 1147.84],
    ["met5", 0.00, 1175.04], ["met5", 3212.18, 1175.04], ["met5", 0.00, 1202.24], ["met5", 3212.18, 1202.24],
    ["met5", 0.00, 1229.44], ["met5", 3212.18, 1229.44], ["met5", 0.00, 1256.64], ["met5", 3212.18, 1256.64],
    ["met5", 0.00, 1283.84], ["met5", 3212.18, 1283.84], ["met5", 0.00, 1311.04], ["met5", 3212.18, 1311.04],
    ["met5", 0.00, 1338.24], ["met5", 3212.18, 1338.24], ["met5", 0.00, 1365.44], ["met5", 3212.18, 1365.44],
    ["met5", 0.00, 1392.64], ["met5", 3212.18, 1392.64], ["met5", 0.00, 1419.84], ["met5", 3212.18, 1419.84],
    ["met5", 0.00, 1447.04], ["met5", 3212.18, 1447.04], ["met5", 0.00, 1474.24], ["met5", 3212.18, 1474.24],
    ["met5", 0.00, 1501.44], ["met5", 3212.18, 1501.44], ["met5", 0.00, 1528.64], ["met5", 3212.18, 1528.64],
    ["met5", 0.00, 1555.84], ["met5", 3212.18, 1555.84], ["met5", 0.00, 1583.04], ["met5", 3212.18, 1583.04],
    ["met5", 0.00, 1610.24], ["met5", 3212.18, 1610.24], ["met5", 0.00, 1637.44], ["met5", 3212.18, 1637.44],
    ["met5", 0.00, 1664.64], ["met5", 3212.18, 1664.64], ["met5", 0.00, 1691.84], ["met5", 3212.18, 1691.84],
    ["met5", 0.00, 1719.04], ["met5", 3212.18, 1719.04], ["met5", 0.00, 1746.24], ["met5", 3212.18, 1746.24],
    ["met5", 0.00, 1773.44], ["met5", 3212.18, 1773.44], ["met5", 0.00, 1800.64], ["met5", 3212.18, 1800.64],
    ["met5", 0.00, 1827.84], ["met5", 3212.18, 1827.84], ["met5", 0.00, 1855.04], ["met5", 3212.18, 1855.04],
    ["met5", 0.00, 1882.24], ["met5", 3212.18, 1882.24], ["met5", 0.00, 1909.44], ["met5", 3212.18, 1909.44],
    ["met5", 0.00, 1936.64], ["met5", 3212.18, 1936.64], ["met5", 0.00, 1963.84], ["met5", 3212.18, 1963.84],
    ["met5", 0.00, 1991.04], ["met5", 3212.18, 1991.04],
]
sources.VSS = [
    ["met5", 0.00, 19.04], ["met5", 3212.18, 19.04], ["met5", 0.00, 46.24], ["met5", 3212.18, 46.24],
    ["met5", 0.00, 73.44], ["met5", 3212.18, 73.44], ["met5", 0.00, 100.64], ["met5", 3212.18, 100.64],
    ["met5", 0.00, 127.84], ["met5", 3212.18, 127.84], ["met5", 0.00, 155.04], ["met5", 3212.18, 155.04],
    ["met5", 0.00, 182.24], ["met5", 3212.18, 182.24], ["met5", 0.00, 209.44], ["met5", 3212.18, 209.44],
    ["met5", 0.00, 236.64], ["met5", 3212.18, 236.64], ["met5", 0.00, 263.84], ["met5", 3212.18, 263.84],
    ["met5", 0.00, 291.04], ["met5", 3212.18, 291.04], ["met5", 0.00, 318.24], ["met5", 3212.18, 318.24],
    ["met5", 0.00, 345.44], ["met5", 3212.18, 345.44], ["met5", 0.00, 372.64], ["met5", 3212.18, 372.64],
    ["met5", 0.00, 399.84], ["met5", 3212.18, 399.84], ["met5", 0.00, 427.04], ["met5", 3212.18, 427.04],
    ["met5", 0.00, 454.24], ["met5", 3212.18, 454.24], ["met5", 0.00, 481.44], ["met5", 3212.18, 481.44],
    ["met5", 0.00, 508.64], ["met5", 3212.18, 508.64], ["met5", 0.00, 535.84], ["met5", 3212.18, 535.84],
    ["met5", 0.00, 563.04], ["met5", 3212.18, 563.04], ["met5", 0.00, 590.24], ["met5", 3212.18, 590.24],
    ["met5", 0.00, 617.44], ["met5", 3212.18, 617.44], ["met5", 0.00, 644.64], ["met5", 3212.18, 644.64],
    ["met5", 0.00, 671.84], ["met5", 3212.18, 671.84], ["met5", 0.00, 699.04], ["met5", 3212.18, 699.04],
    ["met5", 0.00, 726.24], ["met5", 3212.18, 726.24], ["met5", 0.00, 753.44], ["met5", 3212.18, 753.44],
    ["met5", 0.00, 780.64], ["met5", 3212.18, 780.64], ["met5", 0.00, 807.84], ["met5", 3212.18, 807.84],
    ["met5", 0.00, 835.04], ["met5", 3212.18, 835.04], ["met5", 0.00, 862.24], ["met5", 3212.18, 862.24],
    ["met5", 0.00, 889.44], ["met5", 3212.18, 889.44], ["met5", 0.00, 916.64], ["met5", 3212.18, 916.64],
    ["met5", 0.00, 943.84], ["met5", 3212.18, 943.84], ["met5", 0.00, 971.04], ["met5", 3212.18, 971.04],
    ["met5", 0.00, 998.24], ["met5", 3212.18, 998.24], ["met5", 0.00, 1025.44], ["met5", 3212.18, 1025.44],
    ["met5", 0.00, 1052.64], ["met5", 3212.18, 1052.64], ["met5", 0.00, 1079.84], ["met5", 3212.18, 1079.84],
    ["met5", 0.00, 1107.04], ["met5", 3212.18, 1107.04], ["met5", 0.00, 1134.24], ["met5", 3212.18, 1134.24],
    ["met5", 0.00, 1161.44], ["met5", 3212.18, 1161.44], ["met5", 0.00, 1188.64], ["met5", 3212.18, 1188.64],
    ["met5", 0.00, 1215.84], ["met5", 3212.18, 1215.84], ["met5", 0.00, 1243.04], ["met5", 3212.18, 1243.04],
    ["met5", 0.00, 1270.24], ["met5", 3212.18, 1270.24], ["met5", 0.00, 1297.44], ["met5", 3212.18, 1297.44],
    ["met5", 0.00, 1324.64], ["met5", 3212.18, 1324.64], ["met5", 0.00, 1351.84], ["met5", 3212.18, 1351.84],
    ["met5", 0.00, 1379.04], ["met5", 3212.18, 1379.04], ["met5", 0.00, 1406.24], ["met5", 3212.18, 1406.24],
    ["met5", 0.00, 1433.44], ["met5", 3212.18, 1433.44], ["met5", 0.00, 1460.64], ["met5", 3212.18, 1460.64],
    ["met5", 0.00, 1487.84], ["met5", 3212.18, 1487.84], ["met5", 0.00, 1515.04], ["met5", 3212.18, 1515.04],
    ["met5", 0.00, 1542.24], ["met5", 3212.18, 1542.24], ["met5", 0.00, 1569.44], ["met5", 3212.18, 1569.44],
    ["met5", 0.00, 1596.64], ["met5", 3212.18, 1596.64], ["met5", 0.00, 1623.84], ["met5", 3212.18, 1623.84],
    ["met5", 0.00, 1651.04], ["met5", 3212.18, 1651.04], ["met5", 0.00, 1678.24], ["met5", 3212.18, 1678.24],
    ["met5", 0.00, 1705.44], ["met5", 3212.18, 1705.44], ["met5", 0.00, 1732.64], ["met5", 3212.18, 1732.64],
    ["met5", 0.00, 1759.84], ["met5", 3212.18, 1759.84], ["met5", 0.00, 1787.04], ["met5", 3212.18, 1787.04],
    ["met5", 0.00, 1814.24], ["met5", 3212.18, 1814.24], ["met5", 0.00, 1841.44], ["met5", 3212.18, 1841.44],
    ["met5", 0.00, 1868.64], ["met5", 3212.18, 1868.64], ["met5", 0.00, 1895.84], ["met5", 3212.18, 1895.84],
    ["met5", 0.00, 1923.04], ["met5", 3212.18, 1923.04], ["met5", 0.00, 1950.24], ["met5", 3212.18, 1950.24],
    ["met5", 0.00, 1977.44], ["met5", 3212.18, 1977.44], ["met5", 0.00, 2004.64], ["met5", 3212.18, 2004.64],
]

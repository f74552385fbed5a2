# Betimes-PPE sign-off configuration
include = "signoff/ppe.limits.toml"
design = "design.json"

# axi_clk is clk divided by two outside the block, with its rising edges on clk's.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/ppe.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/ppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppe_shift.sdc"]

# Run-time copies of the SRAM abstracts, with antenna gate areas on their inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM views limit these pins to 0.04 ns, where their tables end and which no cell meets; the SDC holds them to 0.5 ns, the macros' limit on their other inputs."

# Scan ports in functional mode: they reach only the held scan multiplexers and follow the last flop
# of each chain; they get 40% of the period outside, the share that shift mode gives the tester.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The two low address bits are the byte offset inside a 32-bit word; accesses are whole words,
# and the write strobes select the bytes.
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "AXI4-Lite byte offset inside a 32-bit word: accesses are whole words and the write strobes select the bytes"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "Each reset pin is asynchronous and is sampled by a two-flop synchroniser in its own domain."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by placement; the RTL holds the scan ports with scan_out tied low."

[[fault]]
name = "off_list_cell"
build = "python3 tests/cells/plant_off_list_cell.py build/synth/ppe.v"
command = "python3 scripts/check_cells.py build/synth/ppe.v"
says = "off the approved list"
needs = ["build/synth/ppe.v"]

# The scan shift test loses a chain whose scan input is cut
[[fault]]
name = "broken_scan_chain"
build = "python3 tests/scan/break_chain.py build/layout/final.v"
command = "make scan-test"
says = "SCAN FAIL"
needs = ["build/layout/final.v"]

# The equivalence of the layout netlist fails when one output's driver is inverted
[[fault]]
name = "changed_gate"
build = "python3 tools/invert_driver.py build/layout/final.v"
command = "make equivalence"
says = "EQUIVALENCE FAIL: layout"
needs = ["build/layout/final.v", "build/synth/ppe.v", "build/synth/reference.v"]

# Supply feed points at both ends of each met5 strap, as a ring around the block would feed them;
# the finishing stage writes the same list to build/layout/power_sources.toml
[power]
sources.VPWR = [
  ["met5", 12.96, 46.24], ["met5", 3453.60, 46.24],
  ["met5", 12.96, 73.44], ["met5", 3453.60, 73.44],
  ["met5", 12.96, 100.64], ["met5", 3453.60, 100.64],
  ["met5", 12.96, 127.84], ["met5", 3453.60, 127.84],
  ["met5", 12.96, 155.04], ["met5", 3453.60, 155.04],
  ["met5", 12.96, 182.24], ["met5", 3453.60, 182.24],
  ["met5", 12.96, 209.44], ["met5", 3453.60, 209.44],
  ["met5", 12.96, 236.64], ["met5", 3453.60, 236.64],
  ["met5", 12.96, 263.84], ["met5", 3453.60, 263.84],
  ["met5", 12.96, 291.04], ["met5", 3453.60, 291.04],
  ["met5", 12.96, 318.24], ["met5", 3453.60, 318.24],
  ["met5", 12.96, 345.44], ["met5", 3453.60, 345.44],
  ["met5", 12.96, 372.64], ["met5", 3453.60, 372.64],
  ["met5", 12.96, 399.84], ["met5", 3453.60, 399.84],
  ["met5", 12.96, 427.04], ["met5", 3453.60, 427.04],
  ["met5", 12.96, 454.24], ["met5", 3453.60, 454.24],
  ["met5", 12.96, 481.44], ["met5", 3453.60, 481.44],
  ["met5", 12.96, 508.64], ["met5", 3453.60, 508.64],
  ["met5", 12.96, 535.84], ["met5", 3453.60, 535.84],
  ["met5", 12.96, 563.04], ["met5", 3453.60, 563.04],
  ["met5", 12.96, 590.24], ["met5", 3453.60, 590.24],
  ["met5", 12.96, 617.44], ["met5", 3453.60, 617.44],
  ["met5", 12.96, 644.64], ["met5", 3453.60, 644.64],
  ["met5", 12.96, 671.84], ["met5", 3453.60, 671.84],
  ["met5", 12.96, 699.04], ["met5", 3453.60, 699.04],
  ["met5", 12.96, 726.24], ["met5", 3453.60, 726.24],
  ["met5", 12.96, 753.44], ["met5", 3453.60, 753.44],
  ["met5", 12.96, 780.64], ["met5", 3453.60, 780.64],
  ["met5", 12.96, 807.84], ["met5", 3453.60, 807.84],
  ["met5", 12.96, 835.04], ["met5", 3453.60, 835.04],
  ["met5", 12.96, 862.24], ["met5", 3453.60, 862.24],
  ["met5", 12.96, 889.44], ["met5", 3453.60, 889.44],
  ["met5", 12.96, 916.64], ["met5", 3453.60, 916.64],
  ["met5", 12.96, 943.84], ["met5", 3453.60, 943.84],
  ["met5", 12.96, 971.04], ["met5", 3453.60, 971.04],
  ["met5", 12.96, 998.24], ["met5", 3453.60, 998.24],
  ["met5", 12.96, 1025.44], ["met5", 3453.60, 1025.44],
  ["met5", 12.96, 1052.64], ["met5", 3453.60, 1052.64],
  ["met5", 12.96, 1079.84], ["met5", 3453.60, 1079.84],
  ["met5", 12.96, 1107.04], ["met5", 3453.60, 1107.04],
  ["met5", 12.96, 1134.24], ["met5", 3453.60, 1134.24],
  ["met5", 12.96, 1161.44], ["met5", 3453.60, 1161.44],
  ["met5", 12.96, 1188.64], ["met5", 3453.60, 1188.64],
  ["met5", 12.96, 1215.84], ["met5", 3453.60, 1215.84],
  ["met5", 12.96, 1243.04], ["met5", 3453.60, 1243.04],
  ["met5", 12.96, 1270.24], ["met5", 3453.60, 1270.24],
  ["met5", 12.96, 1297.44], ["met5", 3453.60, 1297.44],
  ["met5", 12.96, 1324.64], ["met5", 3453.60, 1324.64],
  ["met5", 12.96, 1351.84], ["met5", 3453.60, 1351.84],
  ["met5", 12.96, 1379.04], ["met5", 3453.60, 1379.04],
  ["met5", 12.96, 1406.24], ["met5", 3453.60, 1406.24],
  ["met5", 12.96, 1433.44], ["met5", 3453.60, 1433.44],
  ["met5", 12.96, 1460.64], ["met5", 3453.60, 1460.64],
  ["met5", 12.96, 1487.84], ["met5", 3453.60, 1487.84],
  ["met5", 12.96, 1515.04], ["met5", 3453.60, 1515.04],
  ["met5", 12.96, 1542.24], ["met5", 3453.60, 1542.24],
  ["met5", 12.96, 1569.44], ["met5", 3453.60, 1569.44],
  ["met5", 12.96, 1596.64], ["met5", 3453.60, 1596.64],
  ["met5", 12.96, 1623.84], ["met5", 3453.60, 1623.84],
  ["met5", 12.96, 1651.04], ["met5", 3453.60, 1651.04],
  ["met5", 12.96, 1678.24], ["met5", 3453.60, 1678.24],
  ["met5", 12.96, 1705.44], ["met5", 3453.60, 1705.44],
  ["met5", 12.96, 1732.64], ["met5", 3453.60, 1732.64],
  ["met5", 12.96, 1759.84], ["met5", 3453.60, 1759.84],
  ["met5", 12.96, 1787.04], ["met5", 3453.60, 1787.04],
  ["met5", 12.96, 1814.24], ["met5", 3453.60, 1814.24],
  ["met5", 12.96, 1841.44], ["met5", 3453.60, 1841.44],
  ["met5", 12.96, 1868.64], ["met5", 3453.60, 1868.64],
  ["met5", 12.96, 1895.84], ["met5", 3453.60, 1895.84],
  ["met5", 12.96, 1923.04], ["met5", 3453.60, 1923.04],
  ["met5", 12.96, 1950.24], ["met5", 3453.60, 1950.24],
  ["met5", 12.96, 1977.44], ["met5", 3453.60, 1977.44],
  ["met5", 12.96, 2004.64], ["met5", 3453.60, 2004.64],
  ["met5", 12.96, 2031.84], ["met5", 3453.60, 2031.84],
  ["met5", 12.96, 2059.04], ["met5", 3453.60, 2059.04],
  ["met5", 12.96, 2086.24], ["met5", 3453.60, 2086.24],
  ["met5", 12.96, 2113.44], ["met5", 3453.60, 2113.44],
  ["met5", 12.96, 2140.64], ["met5", 3453.60, 2140.64],
  ["met5", 12.96, 2167.84], ["met5", 3453.60, 2167.84],
  ["met5", 12.96, 2195.04], ["met5", 3453.60, 2195.04],
  ["met5", 12.96, 2222.24], ["met5", 3453.60, 2222.24],
  ["met5", 12.96, 2249.44], ["met5", 3453.60, 2249.44],
  ["met5", 12.96, 2276.64], ["met5", 3453.60, 2276.64],
  ["met5", 12.96, 2303.84], ["met5", 3453.60, 2303.84],
  ["met5", 12.96, 2331.04], ["met5", 3453.60, 2331.04],
  ["met5", 12.96, 2358.24], ["met5", 3453.60, 2358.24],
  ["met5", 12.96, 2385.44], ["met5", 3453.60, 2385.44],
  ["met5", 12.96, 2412.64], ["met5", 3453.60, 2412.64],
  ["met5", 12.96, 2439.84], ["met5", 3453.60, 2439.84],
  ["met5", 12.96, 2467.04], ["met5", 3453.60, 2467.04],
]
sources.VGND = [
  ["met5", 12.96, 32.64], ["met5", 3453.60, 32.64],
  ["met5", 12.96, 59.84], ["met5", 3453.60, 59.84],
  ["met5", 12.96, 87.04], ["met5", 3453.60, 87.04],
  ["met5", 12.96, 114.24], ["met5", 3453.60, 114.24],
  ["met5", 12.96, 141.44], ["met5", 3453.60, 141.44],
  ["met5", 12.96, 168.64], ["met5", 3453.60, 168.64],
  ["met5", 12.96, 195.84], ["met5", 3453.60, 195.84],
  ["met5", 12.96, 223.04], ["met5", 3453.60, 223.04],
  ["met5", 12.96, 250.24], ["met5", 3453.60, 250.24],
  ["met5", 12.96, 277.44], ["met5", 3453.60, 277.44],
  ["met5", 12.96, 304.64], ["met5", 3453.60, 304.64],
  ["met5", 12.96, 331.84], ["met5", 3453.60, 331.84],
  ["met5", 12.96, 359.04], ["met5", 3453.60, 359.04],
  ["met5", 12.96, 386.24], ["met5", 3453.60, 386.24],
  ["met5", 12.96, 413.44], ["met5", 3453.60, 413.44],
  ["met5", 12.96, 440.64], ["met5", 3453.60, 440.64],
  ["met5", 12.96, 467.84], ["met5", 3453.60, 467.84],
  ["met5", 12.96, 495.04], ["met5", 3453.60, 495.04],
  ["met5", 12.96, 522.24], ["met5", 3453.60, 522.24],
  ["met5", 12.96, 549.44], ["met5", 3453.60, 549.44],
  ["met5", 12.96, 576.64], ["met5", 3453.60, 576.64],
  ["met5", 12.96, 603.84], ["met5", 3453.60, 603.84],
  ["met5", 12.96, 631.04], ["met5", 3453.60, 631.04],
  ["met5", 12.96, 658.24], ["met5", 3453.60, 658.24],
  ["met5", 12.96, 685.44], ["met5", 3453.60, 685.44],
  ["met5", 12.96, 712.64], ["met5", 3453.60, 712.64],
  ["met5", 12.96, 739.84], ["met5", 3453.60, 739.84],
  ["met5", 12.96, 767.04], ["met5", 3453.60, 767.04],
  ["met5", 12.96, 794.24], ["met5", 3453.60, 794.24],
  ["met5", 12.96, 821.44], ["met5", 3453.60, 821.44],
  ["met5", 12.96, 848.64], ["met5", 3453.60, 848.64],
  ["met5", 12.96, 875.84], ["met5", 3453.60, 875.84],
  ["met5", 12.96, 903.04], ["met5", 3453.60, 903.04],
  ["met5", 12.96, 930.24], ["met5", 3453.60, 930.24],
  ["met5", 12.96, 957.44], ["met5", 3453.60, 957.44],
  ["met5", 12.96, 984.64], ["met5", 3453.60, 984.64],
  ["met5", 12.96, 1011.84], ["met5", 3453.60, 1011.84],
  ["met5", 12.96, 1039.04], ["met5", 3453.60, 1039.04],
  ["met5", 12.96, 1066.24], ["met5", 3453.60, 1066.24],
  ["met5", 12.96, 1093.44], ["met5", 3453.60, 1093.44],
  ["met5", 12.96, 1120.64], ["met5", 3453.60, 1120.64],
  ["met5", 12.96, 1147.84], ["met5", 3453.60, 1147.84],
  ["met5", 12.96, 1175.04], ["met5", 3453.60, 1175.04],
  ["met5", 12.96, 1202.24], ["met5", 3453.60, 1202.24],
  ["met5", 12.96, 1229.44], ["met5", 3453.60, 1229.44],
  ["met5", 12.96, 1256.64], ["met5", 3453.60, 1256.64],
  ["met5", 12.96, 1283.84], ["met5", 3453.60, 1283.84],
  ["met5", 12.96, 1311.04], ["met5", 3453.60, 1311.04],
  ["met5", 12.96, 1338.24], ["met5", 3453.60, 1338.24],
  ["met5", 12.96, 1365.44], ["met5", 3453.60, 1365.44],
  ["met5", 12.96, 1392.64], ["met5", 3453.60, 1392.64],
  ["met5", 12.96, 1419.84], ["met5", 3453.60, 1419.84],
  ["met5", 12.96, 1447.04], ["met5", 3453.60, 1447.04],
  ["met5", 12.96, 1474.24], ["met5", 3453.60, 1474.24],
  ["met5", 12.96, 1501.44], ["met5", 3453.60, 1501.44],
  ["met5", 12.96, 1528.64], ["met5", 3453.60, 1528.64],
  ["met5", 12.96, 1555.84], ["met5", 3453.60, 1555.84],
  ["met5", 12.96, 1583.04], ["met5", 3453.60, 1583.04],
  ["met5", 12.96, 1610.24], ["met5", 3453.60, 1610.24],
  ["met5", 12.96, 1637.44], ["met5", 3453.60, 1637.44],
  ["met5", 12.96, 1664.64], ["met5", 3453.60, 1664.64],
  ["met5", 12.96, 1691.84], ["met5", 3453.60, 1691.84],
  ["met5", 12.96, 1719.04], ["met5", 3453.60, 1719.04],
  ["met5", 12.96, 1746.24], ["met5", 3453.60, 1746.24],
  ["met5", 12.96, 1773.44], ["met5", 3453.60, 1773.44],
  ["met5", 12.96, 1800.64], ["met5", 3453.60, 1800.64],
  ["met5", 12.96, 1827.84], ["met5", 3453.60, 1827.84],
  ["met5", 12.96, 1855.04], ["met5", 3453.60, 1855.04],
  ["met5", 12.96, 1882.24], ["met5", 3453.60, 1882.24],
  ["met5", 12.96, 1909.44], ["met5", 3453.60, 1909.44],
  ["met5", 12.96, 1936.64], ["met5", 3453.60, 1936.64],
  ["met5", 12.96, 1963.84], ["met5", 3453.60, 1963.84],
  ["met5", 12.96, 1991.04], ["met5", 3453.60, 1991.04],
  ["met5", 12.96, 2018.24], ["met5", 3453.60, 2018.24],
  ["met5", 12.96, 2045.44], ["met5", 3453.60, 2045.44],
  ["met5", 12.96, 2072.64], ["met5", 3453.60, 2072.64],
  ["met5", 12.96, 2099.84], ["met5", 3453.60, 2099.84],
  ["met5", 12.96, 2127.04], ["met5", 3453.60, 2127.04],
  ["met5", 12.96, 2154.24], ["met5", 3453.60, 2154.24],
  ["met5", 12.96, 2181.44], ["met5", 3453.60, 2181.44],
  ["met5", 12.96, 2208.64], ["met5", 3453.60, 2208.64],
  ["met5", 12.96, 2235.84], ["met5", 3453.60, 2235.84],
  ["met5", 12.96, 2263.04], ["met5", 3453.60, 2263.04],
  ["met5", 12.96, 2290.24], ["met5", 3453.60, 2290.24],
  ["met5", 12.96, 2317.44], ["met5", 3453.60, 2317.44],
  ["met5", 12.96, 2344.64], ["met5", 3453.60, 2344.64],
  ["met5", 12.96, 2371.84], ["met5", 3453.60, 2371.84],
  ["met5", 12.96, 2399.04], ["met5", 3453.60, 2399.04],
  ["met5", 12.96, 2426.24], ["met5", 3453.60, 2426.24],
  ["met5", 12.96, 2453.44], ["met5", 3453.60, 2453.44],
]

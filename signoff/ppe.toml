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

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM views limit these pins to 0.04 ns, where their tables end and which no cell meets; the SDC holds them to 0.5 ns, the macros' limit on their other inputs."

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

#!/usr/bin/env python3
# Plant one off-list cell in a netlist
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/synth/ppe.v"
top = sys.argv[2] if len(sys.argv) > 2 else "ppe"
cell = "sky130_fd_sc_hd__nand4_1"

with open(path) as handle:
    text = handle.read()
start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
if not start:
    sys.exit(f"plant_off_list_cell: no module {top} in {path}")
end = re.search(r"^\s*endmodule\b", text[start.end():], re.M)
if not end:
    sys.exit(f"plant_off_list_cell: module {top} has no end in {path}")
at = start.end() + end.start()
text = text[:at] + f"  {cell} planted_off_list_cell ();\n" + text[at:]
with open(path, "w") as handle:
    handle.write(text)
print(f"plant_off_list_cell: one {cell} planted in module {top} of {path}")

# Betimes-PPE sign-off limits
# The project keeps an identical copy at signoff/ppe.limits.toml.

kind = "block"
kit = "sky130hd"

# Size ceiling: twice the 86,000-cell estimate (specification, Sizes and margins)
cells = 172000

[limits]
# Static IR drop within 3% per rail
ir_drop_pct = 3.0

# Setup at ss, 1.60 V, 100 C, and hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Core clock 108 MHz and AXI clock 54 MHz, the core clock divided by two (mode func).
# Setup uncertainty is 280 ps and hold uncertainty 50 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 18.518
uncertainty_ns = [0.05, 0.28]

# 120 MHz grade: core clock 120 MHz and AXI clock 60 MHz, with the same uncertainty
[[timing.clock]]
name = "clk"
modes = ["func120"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "axi_clk"
modes = ["func120"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.28]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

# West data in, 4.2 ns outside
[[timing.port]]
name = "din_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# East codec highway, 6.0 ns outside, because the serializer sits by the codec pads
[[timing.port]]
name = "hw_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# North host port and interrupt, 8.3 ns outside
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# 120 MHz grade: each interface keeps its share of the period outside (45%, 65% and 45% of axi_clk)
[[timing.port]]
name = "din_*"
modes = ["func120"]
input_ns = [0.0, 3.78]
output_ns = [0.0, 3.78]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "hw_*"
modes = ["func120"]
input_ns = [0.0, 5.40]
output_ns = [0.0, 5.40]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "s_axi_*"
modes = ["func120"]
input_ns = [0.0, 7.47]
output_ns = [0.0, 7.47]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func120"]
output_ns = [0.0, 7.47]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Clocks, resets and test controls in functional mode, at either grade
[[timing.port]]
name = "*"
modes = ["func", "func120"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan shift, 40% of the 40 ns period outside at every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# 6 mW per SRAM macro, an estimate
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Signals on met1 to met4, power on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# One 12-symbol line block every 2,400 cycles, from the bench's 'FIGURE block_cycles N'
[[goal]]
figure = "bench_max_block_cycles"
max = 2400

# A slot request gives its sample within 4 core cycles, from the bench's 'FIGURE highway_latency N'
[[goal]]
figure = "bench_max_highway_latency"
max = 4

# Outline at RTL freeze: 55% starting utilisation of the 13 macros (3.609 mm2) and the frozen
# synthesis (about 0.920 mm2 of cells) gives a 1.4:1 core of about 3,395 x 2,425 um, and a die of
# about 8.375 mm2 with a 12 um margin; the bound allows rounding to rows and sites.
[[goal]]
figure = "die_area_um2"
max = 8400000
